# idt_top settings that every stage reads after its constraints and the platform's RC

# M7 capacitance raised by the ratio that extraction gave the longest top nets (1.2)
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.176

# Clock wires are estimated on M7, the layer that carries them over the slices to rows 3 to 5.
set_wire_rc -clock -layer M7

# Tree cells, all LVT
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_options {-sink_clustering_enable -repair_clock_nets}

# Repair keeps the planned repeaters and port buffers
# Setup repair removes a buffer where the estimate finds it unneeded, and on the first routed
# top it had removed repeaters of the scan ports of slice 1, which left 90 to 120 ps of bare
# wire at the slice pin once routed. The top's repair therefore never removes buffers. A
# dont-touch on the repeaters would also stop repair from buffering the wire in front of
# them, which fails global placement (RSZ-3006).
if {[info commands repair_timing_with_removal] eq ""} {
    rename repair_timing repair_timing_with_removal
    proc repair_timing {args} {
        if {"-skip_buffer_removal" ni $args} {
            lappend args -skip_buffer_removal
        }
        repair_timing_with_removal {*}$args
    }
}

# Global placement
# The top's global placement blows up once its overflow nears 0.2. In five runs on the
# floorplans of c022f87 and of 7d9d911, with and without the slices' input slew limit,
# the wire length grew by half within 20 iterations of that point and the overflow rose
# again. Four runs caught it (GPL-0323) and went back to their state of about iteration 320
# (overflow 0.22 to 0.24); one did not and failed after 3,740 iterations (GPL-0305). With
# one timing-driven step instead of two it blew up at the same point, and so it did with
# the steps' repair buffers left out. Stopped at an overflow of 0.25, the placement ended at
# iteration 311, before the blow-up, at a worst slack of -144.9 ps (-125.9 ps with the
# blow-up and the return), and detailed placement takes the rest, as it took 0.22 to 0.24.
set top_gpl_options {-overflow 0.25}
if {[info commands global_placement_plain] eq ""} {
    rename global_placement global_placement_plain
    proc global_placement {args} {
        global_placement_plain {*}$args {*}$::top_gpl_options
    }
}

# Placement estimate once the fences are gone
# The place stage estimates the wires, then moves the cells that global placement left
# outside the engine slot back into it (3,157 on the top of c022f87) and takes the fence
# blockages away. Its repair then worked from the estimate made before the moves: on a
# global placement of 7d9d911 it left 190 slice input pins over the models' limit of
# 320 ps, most of them on the update buses of slices 6 and 7, at up to 1,036 ps. Estimated
# again after the moves, the same stage left none, at the same worst slack (-65.2 ps
# against -65.0).
# Only the stages that read flow/lib/floorplan.tcl have the command.
if {[info commands remove_fence_blockages] ne "" && [info commands remove_fence_blockages_plain] eq ""} {
    rename remove_fence_blockages remove_fence_blockages_plain
    proc remove_fence_blockages {} {
        remove_fence_blockages_plain
        estimate_parasitics -placement
    }
}

# Later clocks for slices 1, 3, 4 and 7
# The tree clocks the slices' registers about 120 ps ahead of the top's reference register,
# which the long egress of column 0 rows 3 to 5 needs and the ingress of column 1 cannot
# afford: its wire runs about 390 um from the west edge, and on top-grt-7 slices 1 and 3 were
# the worst endpoints at global route (-56.4 ps). Column 1's egress is short (12 to 226 um),
# and its paths out of the slices kept 61 ps or more (update responses of slice 1, placement
# estimate on the database of top-grt-7; plan, Slice clocks at the top). Each of these slices
# gets a chain of buffers at its clock pin after the tree, until the pin is about the given
# delay (ps at SS) later than the tree left it. Slice 1 takes 90 ps: on top-grt-18 its scan
# input, planned repeaters alone, missed by 29.8 ps on the global routes while its update
# outputs kept 12.4 ps through cells that repair can swap. Slice 7 takes 20 ps: its update and
# scan inputs kept +0.6 and +1.2 ps and its outputs 100 ps or more.
set slice_clock_delays {u_slice1 90 u_slice3 60 u_slice4 60 u_slice7 20}
set slice_clock_buffer BUFx4_ASAP7_75t_L

proc delay_slice_clocks {delays buffer_master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach {slice delay} $delays {
        set pin_name $slice/clk_core
        set inst [$block findInst $slice]
        if {$inst eq "NULL"} {
            utl::error FLW 501 "No slice $slice."
        }
        lassign [[$inst findITerm clk_core] getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set before [get_property [get_pins $pin_name] arrival_max_rise]
        set count 0
        set added 0.0
        while {$count < 8} {
            insert_buffer -buffer_cell $buffer_master -buffer_name slice_clock_delay \
                -net_name slice_clock_delay -load_pins [get_pins $pin_name] -location $location
            incr count
            estimate_parasitics -placement
            set added [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $before}]
            if {$added >= $delay - $added / $count / 2} break
        }
        utl::info FLW 502 "$slice: clock pin [format %.1f $before] to [format %.1f [expr {$before + $added}]] ps at SS with $count buffers."
    }
}

# The clock tree stage builds the tree and then delays those slices, ahead of its repairs.
if {[info commands clock_tree_synthesis_plain] eq ""} {
    rename clock_tree_synthesis clock_tree_synthesis_plain
    proc clock_tree_synthesis {args} {
        clock_tree_synthesis_plain {*}$args
        delay_slice_clocks $::slice_clock_delays $::slice_clock_buffer
    }
}

# Resistance-aware global routing
# Global route lays long top nets on M2 and M3 (46 and 36 ohm/um in the platform's values,
# against the 32 ohm/um that placement assumes): slice 1's scan input read +6.4 ps with
# placement estimates and -29.8 ps on the global routes of top-grt-18. With -resistance_aware
# the router puts critical nets on layers of lower resistance; a scratch global route of the
# clock-tree database of top-cts-19 read -11.8 ps before repair against -55.5 ps without it.
# Incremental routes keep the router's defaults.
set top_grt_options {-resistance_aware}
if {[info commands global_route_plain] eq ""} {
    rename global_route global_route_plain
    proc global_route {args} {
        if {"-start_incremental" in $args || "-end_incremental" in $args} {
            return [global_route_plain {*}$args]
        }
        return [global_route_plain {*}$args {*}$::top_grt_options]
    }
}
