# idt_top settings that only the ECO stage reads

# The top's ECO routes only the nets it changed and keeps every other wire. A detailed route
# on a routed block can stop with DRT-1231 (a pin without an access point) on a net that no
# repair touched, where an old wire blocks the pin. The router writes nothing to the database
# before it ends, so the net behind the named pin loses its wire too and the route runs again,
# up to eco_route_retries times; any other error, or a supply net, stops the stage.
set eco_route_retries 4

# The route of the changed nets can also hold at a few markers: top-eco-19b went from 5,449
# markers after its first pass to 108 after its tenth and still had 109 after its 21st (30
# shorts on M7, spacing on M1 and M2), at about two to three minutes a pass after its first
# four (15, 15, 6 and 6 minutes). Each route therefore stops after eco_route_passes passes;
# if markers are left, the signal nets that the router's report names can lose their wires
# and the route run again from their guides, up to eco_marker_rounds times. Each such round
# starts with two whole-die passes again (about 30 minutes), so none is run by default; what
# is left stays in the report for sign-off.
set eco_route_passes 12
set eco_marker_rounds 0

# Setup repair estimates the changed nets from their global routes, and their detailed routes
# then cost setup slack: the fix stage of top-final-21 met the command FIFO's read decode at
# +7.0 ps on its estimates and the routed top read -5.1 ps (-12.1 ps), and top-eco-20b went from
# -4.3 ps after repair to -7.7 ps. Setup repair therefore aims 15 ps above zero, as on the
# slice; the hold repairs keep their 5 ps floor (eco_setup_margin in flow/idt_top/setup.tcl).
set eco_setup_target 15

# Spacing for the long legs of the paths that still fail
# On the routed top a repeater leg over a slice runs about 107 um on M7, mostly on the next
# track to a neighbour, and extraction puts that coupling at the leg's far end: on the -19
# top, halving the coupling of the egress repeater nets took slice 7's worst egress path from
# -46.3 to +92.5 ps (runs/top_route.rst). So after the repairs, every net longer than
# eco_spaced_length um on a path still under eco_spaced_slack ps of setup slack at SS gets a
# rule of three times the minimum spacing on M4 to M7, loses its wire, and is routed again
# with its neighbours kept a track away.
set eco_spaced_slack 10.0
set eco_spaced_length 50.0
proc space_failing_legs {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set spacing {}
    foreach name {M4 M5 M6 M7} {
        lappend spacing $name [expr {3.0 * [[$tech findLayer $name] getSpacing] / $dbu}]
    }
    create_ndr -name eco_spaced -spacing $spacing
    set rule [$block findNonDefaultRule eco_spaced]
    set nets {}
    set paths [find_timing_paths -path_delay max -corner SS -slack_max $::eco_spaced_slack \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set box [$net getTermBBox]
            if {([$box dx] + [$box dy]) / double($dbu) > $::eco_spaced_length} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        $net setNonDefaultRule $rule
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 314 "[dict size $nets] nets over $::eco_spaced_length um on [llength $paths] paths under $::eco_spaced_slack ps take three times the minimum spacing on M4 to M7 and are routed again."
}

# Signal nets named in a router report (lines "srcs: net:NAME inst:NAME ..."), sorted
proc marker_nets {drc_report} {
    set names {}
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                lappend names $name
            }
        }
    }
    close $channel
    set nets {}
    foreach name [lsort -unique $names] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 312 "The router's report $drc_report names net $name, which the block does not have."
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

rename detailed_route detailed_route_plain
proc detailed_route {args} {
    set at [lsearch -exact $args -output_drc]
    if {$at < 0} {
        utl::error FLW 313 "The ECO's detailed route needs -output_drc to count its markers."
    }
    set drc_report [lindex $args [expr {$at + 1}]]
    space_failing_legs
    for {set round 0} {1} {incr round} {
        detailed_route_retried {*}$args -droute_end_iter $::eco_route_passes
        set markers [report_router_violations $drc_report [file rootname $drc_report]_count.txt]
        if {$markers == 0 || $round >= $::eco_marker_rounds} {
            return
        }
        set nets [marker_nets $drc_report]
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::warn FLW 311 "$markers markers after $::eco_route_passes passes: [llength $nets] signal nets that they name lose their wires, route again ([expr {$round + 1}] of $::eco_marker_rounds)."
    }
}

proc detailed_route_retried {args} {
    set log_file build/idt_top/6_eco.log
    for {set round 0} {1} {incr round} {
        set log_start [expr {[file exists $log_file] ? [file size $log_file] : 0}]
        if {![catch {detailed_route_plain {*}$args} result options]} {
            return $result
        }
        # The pin is named in what this round wrote to the session's log; the error's own text
        # is only the message id (top-eco-19 stopped on it)
        set text $result
        if {[file readable $log_file]} {
            set channel [open $log_file]
            seek $channel $log_start
            append text \n [read $channel]
            close $channel
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $pins] || $round >= $::eco_route_retries} {
            return -options $options $result
        }
        set pin_name [lindex $pins end]
        set iterm [[ord::get_db_block] findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 308 "DRT-1231 names $pin_name, which is no connected instance pin."
        }
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND}} {
            utl::error FLW 310 "DRT-1231 names $pin_name on supply net [$net getName]."
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        utl::warn FLW 309 "Detailed route stopped on $pin_name (DRT-1231): [$net getName] loses its wire, route again ([expr {$round + 1}] of $::eco_route_retries)."
    }
}

