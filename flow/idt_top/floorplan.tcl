# idt_top: an L of slice-sized slots, two columns by six rows, with the north-east quarter
# cut away. Column 0 holds rows 0 to 5 and column 1 rows 0 to 2. Column 0 row 2, at the inner
# corner, holds the top's own logic, and the other eight slots hold the slices. A plain channel
# runs west of each column and south of each row.

# Slot grid
# Slot origins sit on a 0.192 um grid, where the M5 and M7 tracks of a slice meet the top's.
# They are rounded down, so that no channel grows past its width.
set slices [instances_of idt_slice]
set slot_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slot_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set column_x(0) [snap_down $channel_width $slot_grid]
set column_x(1) [snap_down [expr {$column_x(0) + $slot_width + $channel_width}] $slot_grid]
set row_y(0) [snap_down $channel_width $slot_grid]
for {set row 1} {$row < 6} {incr row} {
    set row_y($row) [snap_down [expr {$row_y([expr {$row - 1}]) + $slot_height + $channel_width}] $slot_grid]
}

# Slot of each slice, and of the top's own logic
set slice_slots {0 {0 0} 1 {1 0} 2 {0 1} 3 {1 1} 4 {1 2} 5 {0 3} 6 {0 4} 7 {0 5}}
set engine_slot {0 2}

# Outline
# The notch starts at the bottom of row 3 and at the west edge of column 1, so that the channel
# north of column 1 row 2 and the channel between the columns stay inside the L.
# The core stands in from the edge by the margin, which keeps the outer rails and their vias
# inside the die, and the outer edges are rounded up to whole sites and rows.
set width [snap_up [expr {$column_x(1) + $slot_width + $core_margin}] 0.054]
set height [snap_up [expr {$row_y(5) + $slot_height + $core_margin}] 0.27]
set notch_x $column_x(1)
set notch_y $row_y(3)
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set low $core_margin
set core [list $low $low [expr {$width - $low}] $low [expr {$width - $low}] [expr {$notch_y - $low}] \
    [expr {$notch_x - $low}] [expr {$notch_y - $low}] [expr {$notch_x - $low}] [expr {$height - $low}] $low [expr {$height - $low}]]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Slices, all upright
foreach slice $slices {
    regexp {u_slice(\d)} [$slice getName] -> index
    lassign [dict get $slice_slots $index] column row
    place_macro -macro_name [$slice getName] -location [list $column_x($column) $row_y($row)] -orientation R0
}

# Fence for the top's own logic
# Every cell of the netlist belongs to the engine, the ring node, the crossings or the resets.
# Hard blockages over the rest of the core keep them in the engine slot through global
# placement, and are taken away before repair, so that repeaters can stand in the channels.
# A region with a group would say the same, but global placement diverges on it (GPL-0305).
lassign $engine_slot column row
set engine_lx $column_x($column)
set engine_ly $row_y($row)
set engine_ux [expr {$engine_lx + $slot_width}]
set engine_uy [expr {$engine_ly + $slot_height}]
fence_blockage 0 0 $width $engine_ly
fence_blockage 0 $engine_uy $notch_x $height
fence_blockage 0 $engine_ly $engine_lx $engine_uy
fence_blockage $engine_ux $engine_ly $width $notch_y

# Keep-outs over each slice and its halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach slice $slices {
    set box [$slice getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Pins
# Each slice's ingress enters the west edge in its own row, and its egress leaves the south
# edge under its own column, each pin as close as it gets to its slice pin. Clocks, resets and
# scan enter at the engine slot, and the ring pins stand on the north edge of the west leg,
# above column 0 row 5. Pins are placed by hand, since the pin placer stops on an L outline.
set west_pins {}
set south_pins {}
dict for {index slot} $slice_slots {
    lassign $slot column row
    dict lappend west_pins $row {*}[ports_matching "ig${index}_*"]
    dict lappend south_pins $column {*}[ports_matching "eg${index}_*"]
}
lassign $engine_slot column row
dict lappend west_pins $row {*}[ports_matching {clk_* rst_* scan_*}]
dict for {row names} $west_pins {
    place_edge_pins west $names $row_y($row) [expr {$row_y($row) + $slot_height}] M6
}
dict for {column names} $south_pins {
    place_edge_pins south $names $column_x($column) [expr {$column_x($column) + $slot_width}] M7
}
place_edge_pins north [ports_matching ring_*] $column_x(0) [expr {$column_x(0) + $slot_width}] M7

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Power grid
# M1 and M2 rails on the top's rows climb to M7 straps. M7 runs over the slices too, where it
# joins their M6 supply pins, and carries the M8 and M9 mesh, whose M9 straps are the pins.
# The via pitches keep V6 and V8 arrays at the deck's spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slices -macro -cells idt_slice -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen
