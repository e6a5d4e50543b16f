# idt_slice: ingress enters on the west edge and leaves rewritten on the south edge, the
# update port is on the north edge, and the eight macros stand at the east end.

# Outline
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Macro block
# Two rows of four, one row for each bank. In each row the two macros of a way face each
# other across that way's pin channel: slot 0 mirrored (FN, pins on its east edge), slot 1
# upright (N, pins on its west edge). Way 1 is flush with the east edge and way 0 stands
# back to back with it. The y positions sit on the M4 pitch so that the pins are on track.
lassign [core_box] core_lx core_ly core_ux core_uy
set site_width 0.054
set m4_pitch 0.048
set macros [instances_of fakeram_256x64]
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]

set upright_x(1) [snap_down [expr {$core_ux - $macro_width}] $site_width $core_lx]
set mirrored_x(1) [snap_down [expr {$upright_x(1) - $pin_channel_width - $macro_width}] $site_width $core_lx]
set upright_x(0) [snap_down [expr {$mirrored_x(1) - $macro_width}] $site_width $core_lx]
set mirrored_x(0) [snap_down [expr {$upright_x(0) - $pin_channel_width - $macro_width}] $site_width $core_lx]
set row_y(0) [snap_up $core_ly $m4_pitch]
set row_y(1) [snap_down [expr {$core_uy - $macro_height}] $m4_pitch]

foreach macro $macros {
    if {![regexp {u_ram_w(\d)_b(\d)_s(\d)} [$macro getName] -> way bank slot]} {
        error "macro [$macro getName] has no way, bank and slot in its name"
    }
    if {$slot == 0} {
        place_macro -macro_name [$macro getName] -location [list $mirrored_x($way) $row_y($bank)] -orientation MY
    } else {
        place_macro -macro_name [$macro getName] -location [list $upright_x($way) $row_y($bank)] -orientation R0
    }
}
set macro_block_x $mirrored_x(0)

# Keep-outs
# Hard placement blockages over each macro and its halo keep global placement out as well.
set block [ord::get_db_block]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach macro $macros {
    set box [$macro getBBox]
    set keep_out [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Pins
# Egress pins stay west of the macro block, next to the egress registers.
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_sides west]] -region left:*
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_sides south]] \
    -region bottom:[format %.3f $core_lx]-[format %.3f [expr {$macro_block_x - $macro_halo}]]
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_sides north]] -region top:*

# Taps
# Rows are cut back by the halo around every macro. Row pieces shorter than a few taps
# are dropped, because the tap cell would leave them without a tap in reach.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Port buffers
buffer_ports

# Power grid
# M1 and M2 rails on the rows, M5 and M6 straps over everything, and supply pins on M6
# for the top to reach from M7. The macros' M4 supply bars join the M5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
    -number_of_straps [expr {int(($macro_block_x - $macro_halo - $core_lx - 0.6) / 5.4) + 1}]
# The M5 pitch is a third over the macro block. A channel row between two halos is only
# 6.8 um long, and at 5.4 um it met one strap of each net, so every cell of the row drew
# through a single via stack. At 1.8 um each channel row meets four.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 \
    -offset [expr {$macro_block_x - $core_lx + 0.9}] \
    -number_of_straps [expr {int(($core_ux - $macro_block_x - 1.2) / 1.8)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The macro grid's halo stops 0.1 um inside the placement halo, because pdngen leaves the
# via stacks off a rail that the halo overlaps, even by the 5 nm of the VSS rail on top of
# the channel between the macro rows.
define_pdn_grid -name macros -macro -cells fakeram_256x64 -halo [lrepeat 4 [expr {$macro_halo - 0.1}]]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Supply pins
# The top's drop analysis draws a block's current at the centre of each of its pin shapes.
# Pins that ran the whole length of a strap put all of it at the middle of the slice, 10 to
# 23 um of M6 from the nearest top strap. Each pin is now the piece of strap under one of
# the top's strap pairs, so the current enters where the top's vias stand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer $supply_pin_layer]
set pin_count 0
foreach net {VDD VSS} shift {0.0 2.0} {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set strap_x [expr {$supply_pin_offset + $shift * $supply_strap_width}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            set low_y [microns [$box yMin]]
            set high_y [microns [$box yMax]]
            if {$low_y < $supply_pin_edge || $high_y > $die_height - $supply_pin_edge} continue
            for {set x $strap_x} {$x + $supply_strap_width < [microns [$box xMax]]} {set x [expr {$x + $supply_pin_pitch}]} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m6 [expr {round(($x - 0.2) * $dbu)}] [$box yMin] \
                    [expr {round(($x + $supply_strap_width + 0.2) * $dbu)}] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr pin_count
            }
        }
    }
}
utl::info FLW 120 "$pin_count supply pins under the top's strap pairs."
