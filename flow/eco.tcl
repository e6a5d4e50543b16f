# ECO stage of either level: repair on extracted parasitics of the routed database, then
# route what changed. The slice is routed again whole from its guides; the top keeps its
# untouched wires (eco_reroute in each level's setup.tcl).
set design $::env(DESIGN)
set out_dir build/$design
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/lib/route.tcl
source flow/$design/setup.tcl
default_settings

# Settings that only one level changes. The slice repairs slew and capacitance at its
# earlier stages' margins and keeps the buffers that repair put in before.
foreach {name value} [list eco_reroute all eco_slew_margin $slew_margin \
                          eco_cap_margin $cap_margin eco_buffer_removal 0] {
    if {![info exists $name]} {
        set $name $value
    }
}

# Twelve threads, as in detailed routing, since the slice's ECO routes the whole block again
set_thread_count 12
read_platform {SS FF} $block_lefs $block_libs
read_db $out_dir/5_route.odb
set stage_before [object_names]

# Parasitics as sign-off extracts them. Extraction drops the router's patches from the
# database, so it runs in a session of its own (ECO_STEP=extract) ahead of the repairs.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/6_eco_before.spef
    exit
}
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_eco_before.spef
}

# The constraints come after the parasitics, as in sign-off: the port budgets count from the
# register nearest the mean clock arrival, which the SDC picks when it is read. Picked on the
# database without wires, that register was clocked 18 ps ahead of sign-off's on the slice
# of fe321e8, whose ECO then left 13 ingress paths that sign-off failed by up to 20.4 ps.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/$design/func.sdc
free_scan_enable
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl
report_route_paths $out_dir/6_eco_before_paths.txt
report_eco_figures $out_dir/6_eco_before.txt

# Repairs, with the global router following every change
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_route -start_incremental
set before [net_connections]
set masters [cell_masters]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set removal [expr {$eco_buffer_removal ? {} : {-skip_buffer_removal}}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$removal
repair_hold $eco_hold_margin $eco_setup_margin

# Cells that the repairs left alone are locked while the new and resized ones are legalized,
# so that the routes of untouched nets stay valid.
set locked [lock_unchanged_cells $masters]
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing after the ECO. On the slice a route that keeps the untouched wires does not
# converge (839 markers in its first pass for 17 changed nets, then DRT-1231 on a scan pin
# that no repair touched), so every signal wire is taken off and the slice is routed again
# from its guides, which the incremental global route kept for the untouched nets. The top's
# cells stand in channels and slots with free tracks around them, so only its changed nets
# lose their wires.
set changed [changed_nets $before]
utl::info FLW 301 "[llength $changed] nets changed by the ECO."
global_route -end_incremental
if {[llength $changed]} {
    set destroyed 0
    if {$eco_reroute eq "all"} {
        set nets [[ord::get_db_block] getNets]
    } else {
        set nets $changed
    }
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    utl::info FLW 302 "Took the wires of $destroyed nets off for routing again."
    detailed_route -output_drc $out_dir/6_eco_drc.rpt -verbose 1
} else {
    file copy -force $out_dir/5_route_drc.rpt $out_dir/6_eco_drc.rpt
}
# What the stage added gets names that do not depend on the order of the repairs
stage_names $stage_before eco

global_connect
require_supply_pins_on_nets
write_db $out_dir/6_eco.odb

# Figures after the ECO, on parasitics extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_eco_after.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_eco_after.spef
}
report_route_paths $out_dir/6_eco_paths.txt
report_eco_figures $out_dir/6_eco_figures.txt
report_router_violations $out_dir/6_eco_drc.rpt $out_dir/6_eco_drc_count.txt
check_antennas -report_file $out_dir/6_eco_antennas.txt
