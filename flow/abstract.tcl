# Views of a placed block for the level above: an abstract LEF and a timing model for one
# corner (CORNER is SS, TT or FF). Each corner gets a session of its own, because with several
# loaded every model takes the slow clock-to-output.
# The model needs a clock tree, or it carries the unbuffered clock net's nanoseconds, so a
# trial tree is built here and not saved. The top's figures that rest on these views are
# estimates until the block is routed.
set design $::env(DESIGN)
set out_dir build/$design
set corner $::env(CORNER)
source flow/lib/platform.tcl
source flow/$design/setup.tcl

set_thread_count 8
read_platform $corner $block_lefs $block_libs
read_db $out_dir/3_place.odb
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl
write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef

# The model is taken with the clock alone and no derate. Port delays, drivers and derates
# belong to the level above, which would otherwise count them twice.
create_clock -name clk_core -period 1000 [get_ports clk_core]
# The functional mode, as the top is timed
set_case_analysis 0 [get_ports scan_en]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/views/${design}_$corner.lib
