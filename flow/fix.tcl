# Fix stage of the top, after its ECO: a second repair on the ECO's own extraction, and a
# route of the nets that changed or that the ECO's route left markers on. The ECO stage ends
# with what its twelve passes reach (top-eco-20: -7.7 ps on three paths of the command FIFO's
# read decode and the engine, two slew violations, 14 markers); this stage starts from that
# database instead of routing the whole ECO again.
#
# Over a slice the top routes on M7 alone (M6 is closed there and M7 runs one way), so a leg
# cannot change track between the slice's pin bands. The M7 straps are 0.544 um wide, and the
# spacing table wants 0.072 um beside a wire over 0.033 um wide against 0.032 at minimum
# width; the track next to a strap can therefore lie 0.032 to 0.072 um from it. Track
# assignment put four legs on such tracks (the M7 spacing markers of top-route-20 and
# top-eco-20, each 80 um long), and the router, which repairs a window at a time, cannot move
# a leg that has no jog anywhere along the slice. The floorplan now closes those tracks over
# the slices (flow/idt_top/guards.tcl); on a database from before that, this stage closes
# them for the length of its route, so that the legs it routes again take another track, and
# removes what it added before the database is written.
#
# Inputs: build/DESIGN/6_eco.odb, 6_eco_after.spef and 6_eco_drc.rpt. Output: 6_fix.odb with
# 6_fix_after.spef, 6_fix_paths.txt, 6_fix_figures.txt and 6_fix_drc.rpt.
#
# It is not part of the build: make ran it (make fix-idt_top) for commits 50d6493 to 7dd87fc,
# where the top finished from its result; the top now finishes from its ECO. Run by hand, it
# is DESIGN=idt_top openroad -exit -no_init flow/fix.tcl, and the top then finishes with
# FINISH_FROM=6_fix set for flow/finish.tcl.
set design $::env(DESIGN)
set out_dir build/$design
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/lib/route.tcl
source flow/$design/setup.tcl
default_settings
# The level's ECO settings and its route of changed nets (spacing for failing legs, a pass
# limit, retries on DRT-1231)
source flow/$design/eco.tcl
foreach {name value} [list eco_slew_margin $slew_margin eco_cap_margin $cap_margin eco_buffer_removal 0] {
    if {![info exists $name]} {
        set $name $value
    }
}
# The route's retry reads the pin that DRT-1231 names from the session's log, which for this
# stage is 6_fix.log
set retried_body [info body detailed_route_retried]
if {[regsub {build/idt_top/6_eco\.log} $retried_body "$out_dir/6_fix.log" retried_body] != 1} {
    utl::error FLW 321 "The ECO's route retry no longer names the ECO's log; update flow/fix.tcl."
}
proc detailed_route_retried {args} $retried_body
# The ECO's spacing rule for failing legs (eco_spaced) is already in the database, and
# create_ndr stops on a name that exists (ODB-1005): the existing rule is taken as it is.
rename create_ndr create_ndr_plain
proc create_ndr {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    if {[[ord::get_db_block] findNonDefaultRule $name] ne "NULL"} {
        return
    }
    create_ndr_plain {*}$args
}

source flow/idt_top/guards.tcl

# Twelve threads, as in the ECO stage
set_thread_count 12
read_platform {SS FF} $block_lefs $block_libs
read_db $out_dir/6_eco.odb
set stage_before [object_names]
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_eco_after.spef
}
# Constraints after the parasitics, as in flow/eco.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/$design/func.sdc
free_scan_enable
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl
report_eco_figures $out_dir/6_fix_before.txt

# Repairs on the extracted wires, with the global router following every change
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_route -start_incremental
set before [net_connections]
set masters [cell_masters]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set removal [expr {$eco_buffer_removal ? {} : {-skip_buffer_removal}}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap {*}$removal
repair_hold $eco_hold_margin $eco_setup_margin
set locked [lock_unchanged_cells $masters]
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed [changed_nets $before]
utl::info FLW 322 "[llength $changed] nets changed by the fix stage."
global_route -end_incremental

# The signal nets that the ECO's route left markers on lose their wires, and the tracks beside
# the straps over the slices close. The markers of top-route-20 and top-eco-20 are M7 legs
# on those tracks, M6 jogs of one of them into a slice's obstruction, and M3 wires on the
# rails' via stacks in the engine slot. Their nets keep their rules: top-fix-20 gave them
# three times the minimum spacing on M3 to M7 as well, and its route held at 56 markers, 38
# of them shorts and spacing on M3, the layer of the four engine-slot nets.
set marked [marker_nets $out_dir/6_eco_drc.rpt]
set guards [guard_strap_tracks M7]
utl::info FLW 324 "[llength $guards] M7 tracks beside the straps over the slices closed for the route."
set destroyed 0
foreach net [concat $changed $marked] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 323 "[llength $marked] nets named by the ECO's markers; took the wires of $destroyed nets off for routing again."
detailed_route -output_drc $out_dir/6_fix_drc.rpt -verbose 1
foreach guard $guards {
    odb::dbObstruction_destroy $guard
}
stage_names $stage_before fix

global_connect
require_supply_pins_on_nets
write_db $out_dir/6_fix.odb

# Figures after the stage, on parasitics extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_fix_after.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_fix_after.spef
}
report_route_paths $out_dir/6_fix_paths.txt
report_eco_figures $out_dir/6_fix_figures.txt
report_router_violations $out_dir/6_fix_drc.rpt $out_dir/6_fix_drc_count.txt
check_antennas -report_file $out_dir/6_fix_antennas.txt
