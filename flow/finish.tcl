# Finishing stage: fill, final database, netlist, parasitics, GDS and reports
set design $::env(DESIGN)
set out_dir build/$design
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/lib/route.tcl
source flow/$design/setup.tcl
default_settings

set_thread_count 6
read_platform {SS FF} $block_lefs $block_libs
# A block finishes from its last repair stage: the trim after its ECO where it has one, or
# the stage named in FINISH_FROM (the top's fix stage, flow/fix.tcl)
if {[info exists ::env(FINISH_FROM)]} {
    set finish_from $::env(FINISH_FROM)
} else {
    set finish_from [expr {$eco_stage ? "6_trim" : "5_route"}]
}
read_db $out_dir/$finish_from.odb
# A level's own finishing steps, where it has any
if {[file exists flow/$design/finish.tcl]} {
    source flow/$design/finish.tcl
}

# Net names
# insert_buffer numbers a buffer and its output net from one counter, so the clock balance and
# hold buffers share their names with their nets, which no Verilog reader accepts.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
    incr renamed
}
utl::info FLW 401 "Renamed $renamed nets that shared an instance's name."

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
require_supply_pins_on_nets
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [physical_only_masters] $out_dir/6_final.v

# Parasitics
# ASAP7 has a single extraction rule set, so every corner's SPEF holds the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $out_dir/6_final_$corner.spef
}
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_final_$corner.spef
}
# The constraints after the parasitics, so that the port budgets count from the register that
# sign-off takes as nearest the mean clock arrival (see flow/eco.tcl)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/$design/func.sdc

# GDS
# klayout reads the DEF with the LEFs named in a copy of the platform's layer setup, and
# takes the cells from the platform's GDS. The copy names the LEFs relative to the DEF,
# because klayout resolves them from there and drops every via it cannot find.
write_stream_setup $out_dir/6_final.lyt $out_dir [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs]
set cell_gds [lmap vt $platform_vts {string cat $platform_dir/gds/asap7sc7p5t_28_[string range $vt 0 end-2]_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) [join $platform_macros |]
exec klayout -zz -rd design_name=$design -rd in_def=$out_dir/6_final.def \
    -rd in_files=[join [concat $cell_gds $block_gds]] \
    -rd tech_file=$out_dir/6_final.lyt -rd layer_map= -rd seal_file= -rd out_file=$out_dir/6_final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py > $out_dir/6_final_gds.log 2>@1

# Reports
report_figures $out_dir/6_final_figures.txt
report_clock_figures $out_dir/6_final_clock.txt
report_route_paths $out_dir/6_final_paths.txt
# The router's last report, that of the stage finished from
report_router_violations $out_dir/${finish_from}_drc.rpt $out_dir/6_final_drc.txt

# Picture without the supply straps
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/6_final.png
