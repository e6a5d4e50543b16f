# ECO stage of the top: repair on extracted parasitics, with only the changed nets routed
# again. The top's cells stand in channels and slots with free tracks around them, so the
# router keeps every untouched wire, where the slice (flow/eco.tcl) is routed again whole.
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
read_db $out_dir/5_route.odb
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/$design/func.sdc
free_scan_enable
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl

# Parasitics as sign-off extracts them, in a session of their own (ECO_STEP=extract), since
# extraction drops the router's patches from the database
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/6_eco_before.spef
    exit
}
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_eco_before.spef
}
report_route_paths $out_dir/6_eco_before_paths.txt
report_eco_figures $out_dir/6_eco_before.txt

# Repairs on the extracted wires: slew and capacitance first, at the ECO's own margin, since
# the margin of the earlier stages covers the estimate's error and the wires are now known
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_route -start_incremental
set before [net_connections]
set masters [cell_masters]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_hold $eco_hold_margin $eco_setup_margin

set locked [lock_unchanged_cells $masters]
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Only the changed nets lose their wires; the router routes them and mends what they meet.
set changed [changed_nets $before]
utl::info FLW 501 "[llength $changed] nets changed by the ECO."
global_route -end_incremental
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $changed]} {
    detailed_route -output_drc $out_dir/6_eco_drc.rpt -verbose 1
} else {
    file copy -force $out_dir/5_route_drc.rpt $out_dir/6_eco_drc.rpt
}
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
