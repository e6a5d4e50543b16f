# Clock tree, routing and hand-off helpers shared by the stages after placement

# Settings that a block may leave out of its setup, with values that leave the stages as they
# were before the settings existed
proc default_settings {} {
    foreach {name value} {slew_margin 0 cap_margin 0 setup_margin 0 hold_cells {} hold_buffer {} clock_balance_buffer {} eco_stage 0} {
        upvar #0 $name setting
        if {![info exists setting]} {
            set setting $value
        }
    }
}

# Takes every macro's clock pin off its net, so that the tree builder leaves the macros
# out. Returns {instance pin net} for each.
proc detach_macro_clocks {pin_name} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend detached [list [$inst getName] $pin_name [[$iterm getNet] getName]]
        $iterm disconnect
    }
    utl::info FLW 201 "Took [llength $detached] macro clock pins off the clock net."
    return $detached
}

# True when a clock net reaches its port through buffers only, with no clock gate between
proc ungated_clock_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] > 0}] }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]] || [$master isSequential]} { return 0 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
}

# Register clock pins under one clock gate, through the tree's buffers
proc gated_registers {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {[string match {BUF*} [[$inst getMaster] getName]] && $output ne "NULL"} {
                lappend nets [$output getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}

# Mean rising arrival over a list of pin names, at the slow corner, in ps
proc mean_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [rising_arrival $name]}]
    }
    return [expr {$total / max(1, [llength $pin_names])}]
}

# Delays the early branches of the register tree. The tree builder balances the clock gates
# as sinks and not the registers under them, so whole gated groups arrive up to 60 ps apart
# at SS. Each group whose registers' mean arrival lies more than half a buffer ahead of the
# latest group gets a buffer in front of its clock pins, one a round. A leaf net's registers
# get a stronger buffer than a gate, so that it adds about the same delay. The target stays that
# of the first round, and the buffer's delay is measured on the first round's groups, so
# that an overshoot does not raise the target.
proc balance_clock_gates {buffer_master leaf_buffer_master {rounds 4}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # Groups: the registers under each gate, delayed at the gate's clock pin, and those on each
    # ungated leaf net, delayed at their own clock pins
    set groups {}
    set ungated {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set registers [gated_registers $inst]
            if {[llength $registers]} {
                lappend groups [list [get_pins [$inst getName]/CLK] [$inst getLocation] $registers $buffer_master]
            }
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {[$master isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set net [$clock_pin getNet]
        if {[ungated_clock_net $net]} {
            dict lappend ungated [$net getName] [$inst getName]/CLK
            dict set ungated_location [$net getName] [$inst getLocation]
        }
    }
    dict for {net registers} $ungated {
        lappend groups [list [lmap name $registers {get_pins $name}] [dict get $ungated_location $net] $registers \
            $leaf_buffer_master]
    }
    set step 20.0
    set added 0
    set delayed {}
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set means {}
        foreach group $groups {
            lappend means [mean_arrival [lindex $group 2]]
        }
        if {$round == 0} {
            set target [tcl::mathfunc::max {*}$means]
        } elseif {$round == 1 && [llength $delayed]} {
            set rise 0.0
            foreach {index before} $delayed {
                set rise [expr {$rise + [lindex $means $index] - $before}]
            }
            set step [expr {$rise / ([llength $delayed] / 2)}]
        }
        set delayed {}
        foreach group $groups mean $means index [lsearch -all $groups *] {
            if {$target - $mean < $step / 2} continue
            lassign $group load_pins location registers buffer
            lassign $location x y
            insert_buffer -buffer_cell $buffer -buffer_name clock_balance -net_name clock_balance \
                -load_pins $load_pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            lappend delayed $index $mean
        }
        utl::info FLW 205 "Round $round: [llength $groups] groups from [format %.1f [tcl::mathfunc::min {*}$means]] to [format %.1f [tcl::mathfunc::max {*}$means]] ps against [format %.1f $target], [expr {[llength $delayed] / 2}] delayed by a buffer of [format %.1f $step] ps."
        if {![llength $delayed]} break
        incr added [expr {[llength $delayed] / 2}]
    }
    return $added
}

# Arrival of a rising clock edge at a pin, at the slow corner, in ps
proc rising_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Hangs each group of macro clock pins on a new buffer beside the group. The buffer is fed
# from the ungated tree net, among those that reach within reach_um of the group, whose
# arrival plus buffer_delay comes nearest to target, all in ps at the slow corner. groups is
# a list of lists of {instance pin}.
proc attach_macro_clocks {groups buffer_master target buffer_delay reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]

    # Candidate feeds: outputs of clock buffers on nets with no clock gate above them
    set feeds {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![ungated_clock_net $net]} continue
        set arrival [rising_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [[$iterm getInst] getLocation]
        }
        lappend feeds [list $net $arrival $points]
    }

    set index 0
    foreach group $groups {
        set xs {}
        set ys {}
        foreach member $group {
            lassign $member inst_name pin_name
            set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]

        set best ""
        set best_error 1e9
        foreach feed $feeds {
            lassign $feed net arrival points
            set near 0
            foreach point $points {
                lassign $point point_x point_y
                if {abs($point_x - $x) + abs($point_y - $y) <= $reach_um * $dbu} { set near 1; break }
            }
            if {!$near} continue
            set error [expr {abs($arrival + $buffer_delay - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best $feed
            }
        }
        if {$best eq ""} { error "no ungated clock net within $reach_um um of macro clock group $index" }
        lassign $best feed arrival

        set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
        set net [odb::dbNet_create $block macro_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach member $group {
            lassign $member inst_name pin_name
            [[$block findInst $inst_name] findITerm $pin_name] connect $net
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight]}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 202 "[llength $group] macro clock pins on [$buffer getName], fed from [$feed getName] at [format %.1f $arrival] ps."
        incr index
    }
}

# Macro clock pins grouped by the pin channel that they face: u_ram_w{way}_b{bank}_s{slot}
# shares a channel with the other slot of its way and bank.
proc macro_clock_groups {detached} {
    set groups {}
    foreach entry $detached {
        lassign $entry inst_name pin_name
        if {![regexp {u_ram_w(\d)_b(\d)_s\d} $inst_name -> way bank]} {
            error "macro $inst_name has no way and bank in its name"
        }
        dict lappend groups $way$bank [list $inst_name $pin_name]
    }
    return [dict values $groups]
}

# Clock latency and skew at each corner, with the worst slacks, into one report
proc report_clock_figures {report_file} {
    set channel [open $report_file w]
    close $channel
    foreach corner {SS FF} {
        report_clock_latency -scenes $corner >> $report_file
    }
    report_clock_skew -setup -scenes SS >> $report_file
    report_clock_skew -hold -scenes FF >> $report_file
    report_worst_slack -max >> $report_file
    report_worst_slack -min >> $report_file
    report_tns >> $report_file
}

# Masters without a timing view (taps, fill), which the netlist leaves out
proc physical_only_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} continue
            if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Worst paths: setup at SS and hold at FF
proc report_route_paths {report_file} {
    report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_file
    report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
}

# A copy of the platform's klayout setup that names the LEFs relative to def_dir, through
# any link in the build folder
proc write_stream_setup {setup_file def_dir lefs} {
    global platform_dir
    set channel [open $platform_dir/KLayout/asap7.lyt]
    set text [read $channel]
    close $channel
    set base [file split [file normalize $def_dir]]
    set entries ""
    foreach lef $lefs {
        set parts [file split [file normalize $lef]]
        set common 0
        while {$common < [llength $base] && [lindex $base $common] eq [lindex $parts $common]} {
            incr common
        }
        set relative [concat [lrepeat [expr {[llength $base] - $common}] ..] [lrange $parts $common end]]
        append entries "<lef-files>[file join {*}$relative]</lef-files>"
    }
    regsub {<lef-files>.*?</lef-files>} $text $entries text
    set channel [open $setup_file w]
    puts -nonewline $channel $text
    close $channel
}

# Number of markers in a detailed router's report
# The router writes its report even when it is empty, so a missing one is an error, not zero.
proc report_router_violations {drc_report report_file} {
    if {![file exists $drc_report]} {
        utl::error FLW 204 "The router's report $drc_report is missing."
    }
    set count 0
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $channel
    set channel [open $report_file w]
    puts $channel "router_violations $count"
    close $channel
    utl::info FLW 203 "$count router violations in $drc_report."
    return $count
}

# One round of repair on global-route parasitics, with the changed nets routed again
proc repair_global_routed {hold_margin max_displacement} {
    global slew_margin cap_margin setup_margin
    estimate_parasitics -global_routing
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
    repair_hold $hold_margin $setup_margin
    global_route -start_incremental
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Hold repair that keeps setup_margin (ps) of setup slack on every path that it
# touches. The block's hold cells are free for this step only, since setup and slew repair
# would take them for plain buffers. What the resizer leaves gets buffers at the endpoint.
proc repair_hold {hold_margin setup_margin} {
    global hold_cells hold_buffer
    if {[llength $hold_cells]} {
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    if {$hold_buffer ne ""} {
        repair_hold_at_endpoints $hold_margin $hold_buffer $setup_margin
    }
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
}

# Delay buffers right in front of each endpoint pin whose hold slack at any corner is under
# margin (ps), so that no other load of the driver sees them. Endpoints whose own setup
# slack can't pay for the delay are left to the resizer.
proc repair_hold_at_endpoints {margin buffer_master {setup_margin 0} {max_buffers 8}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    set skipped 0
    # Pins are taken first, since the paths go stale once a buffer is in.
    set pins [lsort -unique [lmap path [find_timing_paths -path_delay min -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {get_property $path endpoint}]]
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            incr skipped
            continue
        }
        set hold_slack [get_property $pin slack_min]
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack ne "INF" && $setup_slack - ($margin - $hold_slack) < $setup_margin} {
            incr skipped
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set count 0} {$count < $max_buffers && [get_property $pin slack_min] < $margin} {incr count} {
            insert_buffer -buffer_cell $buffer_master -buffer_name hold_endpoint -net_name hold_endpoint \
                -load_pins $pin -location $location
            incr inserted
        }
    }
    utl::info FLW 204 "$inserted hold buffers at [expr {[llength $pins] - $skipped}] endpoints, $skipped endpoints left to the resizer."
    return $inserted
}

# Connections of every net, as a dict of net name to its sorted instance pins, with each
# instance's master and location, to find what an ECO changed
proc net_connections {} {
    set connections {}
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

# Signal nets that are new since net_connections gave before, or whose pins changed
proc changed_nets {before} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
            lappend changed $net
        }
    }
    return $changed
}

# Locks every placed standard cell whose master is still the one in masters (a dict of
# instance name to master name), and returns them
proc lock_unchanged_cells {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Master of every instance, by name
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Worst slacks and violation counts at SS and FF, with the block's electrical misses
proc report_eco_figures {report_file} {
    set lines {}
    foreach {corner kind} {SS max FF min} {
        set paths [find_timing_paths -path_delay $kind -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : [sta::time_sta_ui [sta::worst_slack_cmd $kind]]}]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set name [expr {$kind eq "max" ? "setup" : "hold"}]
        lappend lines "${name}_worst_ps_$corner [format %.1f $worst]" "${name}_failing_$corner [llength $paths]" \
            "${name}_total_ps_$corner [format %.1f $total]"
    }
    lappend lines "slew_violations [sta::max_slew_violation_count]" "cap_violations [sta::max_capacitance_violation_count]"
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Names of every instance and net, for stage_names
proc object_names {} {
    set block [ord::get_db_block]
    set names [dict create]
    foreach inst [$block getInsts] {
        dict set names inst:[$inst getName] 1
    }
    foreach net [$block getNets] {
        dict set names net:[$net getName] 1
    }
    return $names
}

# Gives the instances and nets that a stage added since object_names gave before names in
# an order fixed by what they are: instances by master and location, nets by the sorted pins
# they join. The repairs number what they add in an order that one run does not fix: two
# builds of the slice from one placed database put the same 30 hold buffers at the same sites
# under other numbers (runs/repeatability.rst), and the later stages then part.
proc stage_names {before stage} {
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        if {[dict exists $before inst:[$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend added [list [[$inst getMaster] getName] $x $y $inst]
    }
    set added [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 0 $added]]]
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[string match ${stage}_cell_* [$object getName]] || [string match ${stage}_net_* [$object getName]]} {
            utl::error FLW 205 "[$object getName] already has a name of the $stage stage."
        }
    }
    # Two passes, so that no new name meets one that is still to be replaced
    set index 0
    foreach item $added {
        [lindex $item 3] rename ${stage}_cell_tmp_$index
        incr index
    }
    set index 0
    foreach item $added {
        [lindex $item 3] rename ${stage}_cell_$index
        incr index
    }
    set added_nets {}
    foreach net [$block getNets] {
        if {[dict exists $before net:[$net getName]]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        lappend added_nets [list [join [lsort $pins]] $net]
    }
    set added_nets [lsort -index 0 $added_nets]
    set index 0
    foreach item $added_nets {
        [lindex $item 1] rename ${stage}_net_tmp_$index
        incr index
    }
    set index 0
    foreach item $added_nets {
        [lindex $item 1] rename ${stage}_net_$index
        incr index
    }
    utl::info FLW 206 "Named [llength $added] instances and [llength $added_nets] nets that the $stage stage added."
}
