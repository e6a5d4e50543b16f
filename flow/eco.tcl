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
# Settings that only this stage reads, which the earlier stages' stamps leave out
if {[file exists flow/$design/eco.tcl]} {
    source flow/$design/eco.tcl
}

# Slows the registers under a clock gate by swapping the tree buffer that drives the gate and
# the one that the gate drives to their RVT twins. Only masters change: nets, placement and
# the footprints stay as they are, and both buffers serve this gate alone.
proc slow_clock_gate {gate_name} {
    set gate [[ord::get_db_block] findInst $gate_name]
    if {$gate eq "NULL"} {
        utl::error FLW 303 "No clock gate $gate_name."
    }
    set registers [gated_registers $gate]
    set before [mean_arrival $registers]
    set buffers [list [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 2} {
        utl::error FLW 304 "$gate_name drives [expr {[llength $buffers] - 1}] tree cells, not one."
    }
    set driver_loads [lsearch -all [lmap iterm [[[[lindex $buffers 0] findITerm Y] getNet] getITerms] {$iterm isInputSignal}] 1]
    if {[llength $driver_loads] != 1} {
        utl::error FLW 305 "The buffer in front of $gate_name drives [llength $driver_loads] pins, not the gate alone."
    }
    foreach inst $buffers {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || ![regsub {_L$} $master _R twin]} {
            utl::error FLW 305 "[$inst getName] ($master) next to $gate_name is not an LVT buffer."
        }
        replace_cell [get_cells [$inst getName]] $twin
    }
    utl::info FLW 306 "$gate_name: [llength $registers] registers from [format %.1f $before] to [format %.1f [mean_arrival $registers]] ps at SS, [join [lmap inst $buffers {$inst getName}] { and }] now RVT."
}

# Hold from input ports. Where a port's branch meets a later input at a gate (in_hdr and
# in_valid at L0's key multiplexer), a delay at the endpoint would also delay the late input,
# so it goes on the port's branch, in front of the first gate with more than one input. Each
# buffer stays only if the endpoint's setup slack stays at setup_margin or more; the cost
# is measured, not priced from the hold gain.
proc repair_hold_on_port_branches {margin buffer_master setup_margin {max_buffers 4}} {
    set inserted 0
    set refused 0
    set ends [lsort -unique [lmap path [find_timing_paths -path_delay min -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {get_property $path endpoint}]]
    foreach end $ends {
        if {[get_property $end is_port]} continue
        set path [find_timing_paths -path_delay min -to $end -group_path_count 1]
        if {![get_property [get_property $path startpoint] is_port]} continue
        set branch $end
        foreach point [lrange [get_property $path points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} {
                set branch $pin
                break
            }
        }
        set location [[sta::sta_to_db_inst [get_cells -of_objects $branch]] getLocation]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set location [lmap value $location {expr {double($value) / $dbu}}]
        for {set count 0} {$count < $max_buffers && [get_property $end slack_min] < $margin} {incr count} {
            insert_buffer -buffer_cell $buffer_master -buffer_name hold_branch -net_name hold_branch \
                -load_pins $branch -location $location
            set buffer [get_full_name [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $branch] -filter "direction == output"] 0]]]
            if {[get_property $end slack_max] < $setup_margin} {
                remove_buffers $buffer
                incr refused
                break
            }
            incr inserted
        }
    }
    utl::info FLW 307 "$inserted hold buffers on input port branches, $refused refused for setup."
    return $inserted
}

# Settings that only one level changes. The slice repairs slew and capacitance at its
# earlier stages' margins and keeps the buffers that repair put in before.
foreach {name value} [list eco_reroute all eco_slew_margin $slew_margin \
                          eco_cap_margin $cap_margin eco_buffer_removal 0 eco_slow_clock_gates {} \
                          eco_shift_hold_ports {}] {
    if {![info exists $name]} {
        set $name $value
    }
}
# Setup repair aims at eco_setup_target; the hold repairs keep eco_setup_margin of setup slack
# on the paths that they delay.
if {![info exists eco_setup_target]} {
    set eco_setup_target $eco_setup_margin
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
foreach gate $eco_slow_clock_gates {
    slow_clock_gate $gate
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set removal [expr {$eco_buffer_removal ? {} : {-skip_buffer_removal}}]
# No pin swaps: a swapped pin keeps the extracted wire of its old net in this session. On the
# slice of fe321e8 a swap at in_valid's AND3 gained 13.7 ps here and 2.2 ps once extracted
# (slice-eco-7b).
repair_timing -setup -setup_margin $eco_setup_target -repair_tns 100 -skip_pin_swap {*}$removal
# Input ports first, so that no delay lands on an endpoint that a late input shares
if {$hold_buffer ne ""} {
    if {[llength $hold_cells]} {
        unset_dont_use $hold_cells
    }
    repair_hold_on_port_branches $eco_hold_margin $hold_buffer $eco_setup_margin
    # Ports that the shift mode times from a minimum input delay of 0, below the functional
    # SDC's, are repaired again at that minimum, and the SDC is then read again.
    if {[llength $eco_shift_hold_ports]} {
        set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports $eco_shift_hold_ports]
        repair_hold_on_port_branches $eco_hold_margin $hold_buffer $eco_setup_margin
        read_constraints constraints/$design/func.sdc
        free_scan_enable
    }
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
}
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
