# idt_top: an L of slice-sized slots, two columns by six rows, with the north-east quarter
# cut away. Column 0 holds rows 0 to 5 and column 1 rows 0 to 2. Column 0 row 2, at the inner
# corner, holds the top's own logic, and the other eight slots hold the slices. A plain channel
# runs west of each column and south of each row, and one north of row 5, which the update
# port pins on the north edge of the slice in column 0 row 5 face.

source flow/idt_top/scan_order.tcl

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
set height [snap_up [expr {$row_y(5) + $slot_height + $channel_width + $core_margin}] 0.27]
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
odb::dbStringProperty_create [ord::get_db_block] logic_slot "$engine_lx $engine_ly $engine_ux $engine_uy"
fence_blockage 0 0 $width $engine_ly
fence_blockage 0 $engine_uy $notch_x $height
fence_blockage 0 $engine_ly $engine_lx $engine_uy
fence_blockage $engine_ux $engine_ly $width $notch_y

# Keep-outs over each slice and its halo
# The rows along each slice's north and south edges are cut for edge_keep_out, and the power
# grid's M7 straps stop two rows (0.54 um) short of that, clear of the slice's edge pins (see
# Power grid), so that the outermost rail of each channel still has its via stack to the
# straps. On a top with routed slice views, 16 repair buffers in rows whose rails reached a
# strap only along 100 um of M1 and M2, in the channel below column 0 row 5, dropped 7.2% in
# the flow's analysis, and 2.4% in the outermost row once the rows under the straps' ends
# alone were cut, since a strap's last via stands a rail short of its end. Cutting two rows
# more, rather than moving the straps, stopped global placement (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_keep_out 2.0
set strap_clearance [expr {$edge_keep_out - 0.54}]
set halo [expr {round($macro_halo * $dbu)}]
set edge_halo [expr {round(max($macro_halo, $edge_keep_out) * $dbu)}]
foreach slice $slices {
    set box [$slice getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $edge_halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $edge_halo}]
}

# Pins
# Each slice's ingress enters the west edge in its own row, and its egress leaves the south
# edge under its own column, each pin as close as it gets to its slice pin. Clocks, resets and
# scan enter at the engine slot, and the ring pins stand on the north edge of the west leg,
# above column 0 row 5. Pins are placed by hand, since the pin placer stops on an L outline.
# The ingress of column 1 rows 0 and 1 turns east in the channel north of its row, so its
# pins take the top of the row's window and the channel beside it.
set crossing_window 40.0
set west_pins {}
set south_pins {}
dict for {index slot} $slice_slots {
    lassign $slot column row
    if {$column == 1 && $row < 2} {
        dict lappend west_pins "$row crossing" {*}[ports_matching "ig${index}_*"]
    } else {
        dict lappend west_pins $row {*}[ports_matching "ig${index}_*"]
    }
    dict lappend south_pins $column {*}[ports_matching "eg${index}_*"]
}
lassign $engine_slot column row
dict lappend west_pins $row {*}[ports_matching {clk_* rst_* scan_*}]
dict for {key names} $west_pins {
    lassign $key row crossing
    set low $row_y($row)
    set high [expr {$row_y($row) + $slot_height}]
    if {[dict exists $west_pins "$row crossing"]} {
        set split [expr {$high - $crossing_window + $channel_width}]
        if {$crossing eq ""} {
            set high $split
        } else {
            set low $split
            set high [expr {$high + $channel_width}]
        }
    }
    place_edge_pins west $names $low $high M6
}
dict for {column names} $south_pins {
    place_edge_pins south $names $column_x($column) [expr {$column_x($column) + $slot_width}] M7
}
place_edge_pins north [ports_matching ring_*] $column_x(0) [expr {$column_x(0) + $slot_width}] M7

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $edge_keep_out -row_min_width $row_min_width

# Repeaters on the long buses
# Over a slice the top routes on M7 alone and no cell can stand, so each bus that crosses
# slices gets a repeater in every channel on its way, fixed until repair. Egress runs
# straight down its column from the slice's south pins, with one repeater in each horizontal
# channel down to the one along the south edge. The ingress of column 1 rows 0 and 1 runs
# from the west edge through the west channel, east along the channel north of its row and
# into the channel between the columns, with a repeater at each turn and one halfway. The
# scan ports of the other slices in column 0 run along the west channel to the pins at the
# engine slot, with a repeater beside the slice pin and where each horizontal channel meets
# it, and those of column 1 rows 0 and 1 run up the channel between the columns and west
# along the channel below the slot. The ingress of column 1 row 2 crosses the engine slot,
# where repair buffers it.
set repeater_master BUFx6f_ASAP7_75t_L
set repeaters 0
# Rows of the horizontal channel below a row of slots, clear of the keep-outs along the
# slices' edges
proc channel_below {row} {
    global row_y channel_width core_margin edge_keep_out
    if {$row == 0} {
        return [list $core_margin [expr {$row_y(0) - $edge_keep_out}]]
    }
    return [list [expr {$row_y($row) - $channel_width + $edge_keep_out}] [expr {$row_y($row) - $edge_keep_out}]]
}
proc slice_nets {slice pattern direction} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets {}
    foreach iterm [$slice getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match $pattern $name] || [$iterm getNet] eq "NULL"} continue
        if {$direction ne "" && [$iterm getIoType] ne $direction} continue
        set box [$iterm getBBox]
        lappend nets [list [$iterm getNet] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $nets
}
site_map_build
foreach slice $slices {
    regexp {u_slice(\d)} [$slice getName] -> index
    lassign [dict get $slice_slots $index] column row

    # Egress, nearest the port first, so each repeater drives the chain built below it
    foreach entry [slice_nets $slice out_* OUTPUT] {
        lassign $entry net x
        if {$row == 0} continue
        for {set channel 0} {$channel <= $row} {incr channel} {
            lassign [channel_below $channel] low high
            plan_repeater $net $repeater_master "egress_repeater_${repeaters}" $x [expr {($low + $high) / 2}] $low $high
            incr repeaters
        }
    }

    # Scan ports along the west channel
    lassign $engine_slot engine_column engine_row
    # The scan pins are driven by plain chain flops, so the first repeater stands beside the pin.
    set slot_low $row_y($row)
    set slot_high [expr {$row_y($row) + $slot_height}]
    if {$column == 0 && $row != $engine_row} {
        set x [expr {$column_x(0) / 2}]
        if {$row > $engine_row} {
            set channels [lreverse [lrange {0 1 2 3 4 5} [expr {$engine_row + 1}] $row]]
        } else {
            set channels [lrange {0 1 2 3 4 5} [expr {$row + 1}] $engine_row]
        }
        foreach direction {INPUT OUTPUT} pattern {scan_in* scan_out*} {
            foreach entry [slice_nets $slice $pattern $direction] {
                lassign $entry net pin_x pin_y
                set turns [list [list $x $pin_y $slot_low $slot_high]]
                foreach channel $channels {
                    lassign [channel_below $channel] low high
                    lappend turns [list $x [expr {($low + $high) / 2}] $low $high]
                }
                if {$direction eq "OUTPUT"} {
                    set turns [lreverse $turns]
                }
                foreach turn $turns {
                    plan_repeater $net $repeater_master "scan_repeater_${repeaters}" {*}$turn
                    incr repeaters
                }
            }
        }
    }

    # Scan ports of column 1 rows 0 and 1, up the channel between the columns and west
    # along the channel south of the engine slot
    if {$column == 1 && $row < $engine_row} {
        lassign [channel_below $engine_row] low high
        set y [expr {($low + $high) / 2}]
        set vertical_x [expr {$column_x(1) - $channel_width / 2}]
        set turns [list [list [expr {$column_x(0) / 2}] $y $low $high] \
            [list [expr {$column_x(0) + $slot_width / 2}] $y $low $high] [list $vertical_x $y $low $high]]
        for {set channel [expr {$engine_row - 1}]} {$channel > $row} {incr channel -1} {
            lassign [channel_below $channel] low high
            lappend turns [list $vertical_x [expr {($low + $high) / 2}] $low $high]
        }
        foreach direction {INPUT OUTPUT} pattern {scan_in* scan_out*} {
            foreach entry [slice_nets $slice $pattern $direction] {
                lassign $entry net pin_x pin_y
                set path [concat $turns [list [list $vertical_x $pin_y $slot_low $slot_high]]]
                if {$direction eq "INPUT"} {
                    set path [lreverse $path]
                }
                foreach turn $path {
                    plan_repeater $net $repeater_master "scan_repeater_${repeaters}" {*}$turn
                    incr repeaters
                }
            }
        }
    }

    # Ingress and its ready, across column 0
    if {$column == 1 && $row < 2} {
        lassign [channel_below [expr {$row + 1}]] low high
        set y [expr {($low + $high) / 2}]
        set turns [list [expr {$column_x(0) / 2}] [expr {$column_x(0) + $slot_width / 2}] [expr {$column_x(1) - $channel_width / 2}]]
        foreach entry [slice_nets $slice in_* INPUT] {
            set net [lindex $entry 0]
            foreach x [lreverse $turns] {
                plan_repeater $net $repeater_master "ingress_repeater_${repeaters}" $x $y $low $high
                incr repeaters
            }
        }
        foreach entry [slice_nets $slice in_ready OUTPUT] {
            set net [lindex $entry 0]
            foreach x $turns {
                plan_repeater $net $repeater_master "ingress_repeater_${repeaters}" $x $y $low $high
                incr repeaters
            }
        }
    }
}
utl::info FLW 110 "$repeaters repeaters placed on the slice buses."

# Port buffers
# Every port that switches gets a buffer of its own at its pin, unless a planned repeater
# already stands alone on its net. The clocks get theirs from the tree, and the scan inputs
# of the top's own chains once they are stitched.
proc port_buffered {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return 0 }
    return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}
# A scan output that the RTL ties low stands in for a chain's end until stitching moves the
# port onto the chain. It does not switch, and a buffer on it would be left driving a net of
# the port's name, which the written netlist joins to the port as a second driver (scan_out[16]
# on the top of d61efc6, signoff-idt_top-3).
proc tied_port {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} { return 1 }
        if {![string match BUF* $master]} { return 0 }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} { return 0 }
        set driver [$input getFirstOutput]
    }
    return 0
}
proc buffer_port {bterm master} {
    global core_margin
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $core_margin + 1.0} {
        set low [expr {$y - 3.0}]
        set high [expr {$y + 3.0}]
        set x [expr {$core_margin + 1.0}]
    } elseif {$y < $core_margin + 1.0} {
        set low $core_margin
        set high [expr {$core_margin + 4.0}]
        set y $low
    } else {
        set high [expr {$y - $core_margin}]
        set low [expr {$high - 4.0}]
        set y $high
    }
    plan_repeater [$bterm getNet] $master port_buffer_[string map {[ _ ] {}} [$bterm getName]] $x $y $low $high
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} continue
    if {[llength [$net getITerms]] == 0 || [port_buffered $net]} continue
    if {[string match scan_out* [$bterm getName]] && [tied_port $net]} continue
    buffer_port $bterm $repeater_master
    incr port_buffers
}
utl::info FLW 112 "$port_buffers port buffers placed at their pins."

# Power grid
# M1 and M2 rails on the top's rows climb to M7 straps, and an M8 and M9 mesh, whose M9
# straps are the pins, carries the supply from the bumps. Over each slice an M7 strap pair
# stands on every column of the slice's supply pins, which are short pieces of its M6 straps.
# The pairs stop 3.5 um inside the slice's north and south edges, where its signal pins are,
# and go on across the channels, where an M8 pair runs along each one. The vertical channels
# get a pair of their own. The via pitches keep the V6 and V8 arrays at the deck's spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set slice_pin_x {}
foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
    if {[$mterm getSigType] ne "POWER"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend slice_pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set slice_pin_x [lsort -integer -unique $slice_pin_x]
set strap_x {}
foreach slice $slices {
    set origin [[$slice getBBox] xMin]
    foreach x $slice_pin_x {
        lappend strap_x [expr {($origin + $x) / double($dbu)}]
    }
}
lappend strap_x [expr {$column_x(0) / 2}] [expr {$column_x(1) - $channel_width / 2}]
set strap_x [lsort -real -unique $strap_x]

set m7 [[ord::get_db_tech] findLayer M7]
set pin_band [expr {round(3.5 * $dbu)}]
set channel_band [expr {round($strap_clearance * $dbu)}]
set bands {}
foreach slice $slices {
    set box [$slice getBBox]
    lappend bands [odb::dbObstruction_create $block $m7 [$box xMin] [expr {[$box yMin] - $channel_band}] \
        [$box xMax] [expr {[$box yMin] + $pin_band}]]
    lappend bands [odb::dbObstruction_create $block $m7 [$box xMin] [expr {[$box yMax] - $pin_band}] \
        [$box xMax] [expr {[$box yMax] + $channel_band}]]
}

# pdngen puts a stripe's first centre line at the offset from the core's edge.
set mesh_width 2.0
set mesh_spacing 1.0
set m8_pitch [expr {($row_y(1) - $row_y(0)) / 8.0}]
set m8_offset [expr {fmod($row_y(1) - $channel_width / 2 - ($mesh_width + $mesh_spacing) / 2 - $core_margin, $m8_pitch)}]
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach x $strap_x {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -starts_with POWER \
        -offset [expr {$x - $core_margin}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slices -macro -cells idt_slice -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen
foreach band $bands {
    odb::dbObstruction_destroy $band
}

# M6 over the slices
# The routing copy of the slice abstract leaves M6 open, so it is closed here for the router.
set m6 [[ord::get_db_tech] findLayer M6]
foreach slice $slices {
    set box [$slice getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# M7 beside the straps over the slices (flow/idt_top/guards.tcl)
source flow/idt_top/guards.tcl
utl::info FLW 114 "[llength [guard_strap_tracks M7]] M7 tracks beside the straps over the slices closed."

# Scan port buffers
# The shared stitching names each port buffer by its chain's place in the call, and the top
# stitches one call a clock, so the second call would reuse the first one's name. Each buffer
# and its net take their port's name once their call returns.
rename stitch_scan_chains stitch_scan_chains_by_index
proc stitch_scan_chains {flops chains {port_buffer ""}} {
    stitch_scan_chains_by_index [order_by_gate_group $flops [llength $chains] $::scan_band_height] $chains $port_buffer
    set block [ord::get_db_block]
    set chain 0
    foreach entry $chains {
        set suffix [string map {[ _ ] {}} [lindex $entry 1]]
        set buffer [$block findInst scan_port_buffer_$chain]
        if {$buffer ne "NULL"} {
            $buffer rename scan_port_buffer_$suffix
            [$block findNet scan_port_$chain] rename scan_port_$suffix
        }
        set in_port [$block findBTerm [lindex $entry 0]]
        if {![port_buffered [$in_port getNet]]} {
            buffer_port $in_port $::repeater_master
        }
        incr chain
    }
    # No net may keep a port's name once its port has left it
    foreach bterm [$block getBTerms] {
        set net [$block findNet [$bterm getName]]
        if {$net ne "NULL" && ![llength [$net getBTerms]]} {
            utl::error FLW 113 "Net [$net getName] keeps the name of a port that it no longer reaches."
        }
    }
}
