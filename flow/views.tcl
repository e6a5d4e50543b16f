# Hand-off views of a routed block for one corner (CORNER is SS, TT or FF): its timing model,
# and at SS also its abstract. Each corner gets a session of its own, because with several
# loaded every model takes the slow clock-to-output.
set design $::env(DESIGN)
set out_dir build/$design
set view_dir $out_dir/final
set corner $::env(CORNER)
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/$design/setup.tcl
source flow/liberty.tcl

set_thread_count 6
read_platform $corner $block_lefs $block_libs
read_db $out_dir/6_final.odb
read_spef $out_dir/6_final_$corner.spef

# The SDC copy has no set_driving_cell, since the model would count the port's driver into
# every arc and the level above adds its own.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $view_dir/${design}_views.sdc
set lib_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# The inputs' setup and hold, measured with the SDC's derates over a table of data and clock
# slews, replace the model's single values (flow/liberty.tcl)
utl::info FLW 634 "$corner model: [measure_model_inputs $lib_file]"
set limited [add_input_slew_limit $lib_file $view_input_slew_limit_ps]
utl::info FLW 623 "$limited input pins of the $corner model limited to $view_input_slew_limit_ps ps of slew."

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
