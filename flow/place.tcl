# Placement stage: electrical repair, legal placement and setup repair at SS
set design $::env(DESIGN)
set out_dir build/$design
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/route.tcl
source flow/$design/setup.tcl
default_settings

set_thread_count 6
read_platform SS $block_lefs $block_libs
read_db $out_dir/3_gpl.odb
set stage_before [object_names]
read_constraints constraints/$design/func.sdc
free_scan_enable
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl
estimate_parasitics -placement

# Electrical repair, with repeaters now free to stand in the channels
# Global placement treats the blockages as density, so cells pulled by far pins (ring flops,
# update port banks, their buffers) end up to 300 um outside the block's logic slot. They go
# back to the nearest point of the slot before legalization.
set block [ord::get_db_block]
set slot [odb::dbStringProperty_find $block logic_slot]
if {$slot ne "NULL"} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value [$slot getValue] {expr {round($value * $dbu)}}] slot_lx slot_ly slot_ux slot_uy
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        set inside_x [expr {min(max($x, $slot_lx), $slot_ux - [[$inst getMaster] getWidth])}]
        set inside_y [expr {min(max($y, $slot_ly), $slot_uy - [[$inst getMaster] getHeight])}]
        if {$inside_x != $x || $inside_y != $y} {
            $inst setLocation $inside_x $inside_y
            incr moved
        }
    }
    utl::info FLW 111 "$moved cells moved back into the logic slot."
}
remove_fence_blockages

# Repeaters planned at the floorplan stay fixed through global placement and are released
# here, so that repair can size them and legalization can move them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
    }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $max_displacement
optimize_mirroring
estimate_parasitics -placement

# What the stage added gets names that do not depend on the order of the repairs
stage_names $stage_before place

# Checks and reports
check_placement -verbose
global_connect
require_clean_setup $out_dir/3_place_check_setup.txt
require_legal_macros
require_supply_pins_on_nets
check_power_grid -net VDD
check_power_grid -net VSS
report_figures $out_dir/3_place_figures.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/3_place_paths.txt
report_tns > $out_dir/3_place_tns.txt
write_db $out_dir/3_place.odb
