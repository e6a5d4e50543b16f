# Design rules that a written timing model carries on its input pins

# The model's setup and hold checks at an input pin are single values, taken at the ideal
# slew that the views' SDC gives a port without a driver, so the level above reads them the
# same whatever slew its wire brings to the pin. Each input pin therefore gets the library's
# own limit for a cell pin (320 ps), which the level above repairs to and sign-off checks.
# On the final top of 43c916d, 239 slice input pins saw more than that (update bus up to
# 953 ps at SS), and the flat analysis read 46 ps worse than the model on one of them.
set view_input_slew_limit_ps 320

# Adds a max_transition to every input pin of a Liberty file written by write_timing_model,
# whose time unit must be 1ps. Returns the number of pins it was added to.
proc add_input_slew_limit {lib_file limit_ps} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ps"\s*;} $text]} {
        utl::error FLW 620 "$lib_file does not give its time in ps."
    }
    if {[regexp {max_transition} $text]} {
        utl::error FLW 621 "$lib_file already has a max_transition."
    }
    set count [regsub -all -line {^(\s*)direction : input;$} $text \
        "&\n\\1max_transition : [format %.1f $limit_ps];" text]
    if {$count == 0} {
        utl::error FLW 622 "$lib_file has no input pin."
    }
    set channel [open $lib_file w]
    puts -nonewline $channel $text
    close $channel
    return $count
}

# Measured input checks
# write_timing_model gives each input check as one value at an ideal edge and without the
# SDC's derates, up to 23 ps optimistic at a slice input (doc/plan.rst). We measure the checks
# on the block instead, with every input delayed 0 from its clock's edge and no uncertainty:
# setup is the period less the worst max slack, hold the negative of the worst min slack.
set view_data_slews_ps {5 40 80 160 320}
set view_clock_slews_ps {5 40 80}
# Inputs timed by an exception rather than from the clock edge keep the written values; a
# level's setup.tcl names them.
if {![info exists view_kept_check_pins]} {
    set view_kept_check_pins {}
}

# The input checks of a Liberty file written by write_timing_model, which puts each pin group
# at four spaces, its timing groups at six and their constraints at eight. Returns a dict from
# pin name to a dict from "TYPE CLOCK EDGE" (TYPE setup_rising or hold_rising, EDGE rise or
# fall) to the written value. Only scalar checks on a rising clock are expected; any other
# check stops.
proc model_input_checks {text} {
    set checks {}
    set pin ""
    set related ""
    set type ""
    foreach line [split $text \n] {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
            set pin $name
        } elseif {[regexp {^    \}$} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^        related_pin : "([^"]+)";$} $line -> name]} {
            set related $name
        } elseif {$pin ne "" && [regexp {^        timing_type : (\w+);$} $line -> name]} {
            set type $name
            if {$type ni {setup_rising hold_rising rising_edge falling_edge combinational max_clock_tree_path min_clock_tree_path}} {
                utl::error FLW 624 "Pin $pin has a $type check, which the measured checks do not cover."
            }
        } elseif {$pin ne "" && [regexp {^        (rise|fall)_constraint\((\w+)\) \{$} $line -> edge template]} {
            if {$type ni {setup_rising hold_rising} || $template ne "scalar"} {
                utl::error FLW 625 "Pin $pin: a $type ${edge}_constraint of template $template, not a scalar setup or hold check."
            }
            set pending "$type $related $edge"
        } elseif {[info exists pending] && [regexp {^          values\("([-0-9.eE+]+)"\);$} $line -> value]} {
            dict set checks $pin $pending $value
            unset pending
        }
    }
    return $checks
}

# Pins that keep the written values: those listed, and those checked against two clocks, since
# replacing the input delays of such a pin crashed OpenSTA (ORD-2018 on the top's scan_en).
proc kept_input_pins {checks listed} {
    set pins {}
    dict for {pin pin_checks} $checks {
        if {$pin in $listed || [llength [lsort -unique [lmap key [dict keys $pin_checks] {lindex $key 1}]]] > 1} {
            lappend pins $pin
        }
    }
    return $pins
}

# Measures the checks of model_input_checks in the session, at data slews data_slews and clock
# slews clock_slews (ps), except on the pins in kept. Returns a dict from pin name
# to a dict from "TYPE CLOCK EDGE" to the values, data slew major. Changes the session's input
# delays, slews and clock uncertainty.
proc measure_input_checks {checks kept data_slews clock_slews} {
    set by_clock {}
    dict for {pin pin_checks} $checks {
        if {$pin in $kept} continue
        foreach key [dict keys $pin_checks] {
            dict set by_clock [lindex $key 1] $pin 1
        }
    }
    set measured {}
    dict for {clock pins} $by_clock {
        set clock_object [get_clocks $clock]
        set period [get_property $clock_object period]
        set clock_port [get_ports [lmap source [get_property $clock_object sources] {get_full_name $source}]]
        set_clock_uncertainty -setup 0 $clock_object
        set_clock_uncertainty -hold 0 $clock_object
        set ports [get_ports [dict keys $pins]]
        unset_input_delay $ports
        set_input_delay 0 -clock $clock $ports
        foreach data_slew $data_slews {
            set_input_transition $data_slew $ports
            foreach clock_slew $clock_slews {
                set_input_transition $clock_slew $clock_port
                foreach pin [dict keys $pins] {
                    set port [get_ports $pin]
                    foreach edge {rise fall} {
                        set setup_slack [get_property $port slack_max_$edge]
                        set hold_slack [get_property $port slack_min_$edge]
                        foreach type {setup_rising hold_rising} slack [list $setup_slack $hold_slack] {
                            set key "$type $clock $edge"
                            if {![dict exists $checks $pin $key]} continue
                            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                                utl::error FLW 626 "Pin $pin has no [lindex [split $type _] 0] slack against $clock for a $edge edge."
                            }
                            set value [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]
                            set values [expr {[dict exists $measured $pin $key] ? [dict get $measured $pin $key] : {}}]
                            dict set measured $pin $key [linsert $values end [format %.4f $value]]
                        }
                    }
                }
            }
        }
    }
    return $measured
}

# Checks that the measured values at an ideal edge and without derates repeat the written
# ones within tolerance_ps, on every pin but those in kept: the measurement then times what
# the model writer timed. Returns the number of checks compared.
proc compare_input_checks {checks kept measured tolerance_ps} {
    set compared 0
    dict for {pin pin_checks} $checks {
        if {$pin in $kept} continue
        dict for {key written} $pin_checks {
            if {![dict exists $measured $pin $key]} {
                utl::error FLW 627 "Pin $pin: $key was not measured."
            }
            set value [lindex [dict get $measured $pin $key] 0]
            if {abs($value - $written) > $tolerance_ps} {
                utl::error FLW 628 "Pin $pin: $key measured [format %.2f $value] ps at an ideal edge without derates, written [format %.2f $written] ps."
            }
            incr compared
        }
    }
    return $compared
}

# Writes the measured checks into the Liberty file as tables over the data slew at the pin
# (index_1) and the clock slew at the clock pin (index_2), in place of the scalars that
# model_input_checks read. Returns the number of constraints written.
proc write_input_check_tables {lib_file measured data_slews clock_slews} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ps"\s*;} $text]} {
        utl::error FLW 620 "$lib_file does not give its time in ps."
    }
    if {[string first "lu_table_template(input_check_slews)" $text] >= 0} {
        utl::error FLW 629 "$lib_file already has measured input checks."
    }
    set columns [llength $clock_slews]
    set lines {}
    set pin ""
    set written 0
    set templated 0
    set done {}
    foreach line [split $text \n] {
        if {!$templated && [regexp {^  cell \(} $line]} {
            lappend lines "  lu_table_template(input_check_slews) \{" \
                "    variable_1 : constrained_pin_transition;" \
                "    variable_2 : related_pin_transition;" \
                "    index_1(\"[join [lmap s $data_slews {format %.1f $s}] {, }]\");" \
                "    index_2(\"[join [lmap s $clock_slews {format %.1f $s}] {, }]\");" \
                "  \}"
            set templated 1
        }
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
            set pin $name
        } elseif {[regexp {^    \}$} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^        related_pin : "([^"]+)";$} $line -> name]} {
            set related $name
        } elseif {$pin ne "" && [regexp {^        timing_type : (\w+);$} $line -> name]} {
            set type $name
        } elseif {$pin ne "" && [regexp {^        (rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
            set key "$type $related $edge"
            if {[dict exists $measured $pin $key]} {
                set values [dict get $measured $pin $key]
                if {[llength $values] != [llength $data_slews] * $columns} {
                    utl::error FLW 632 "Pin $pin: $key has [llength $values] values for a [llength $data_slews] by $columns table."
                }
                set replacing $key
                dict set done $pin $key 1
                lappend lines "        ${edge}_constraint(input_check_slews) \{"
                continue
            }
        } elseif {[info exists replacing]} {
            if {![regexp {^          values\("[^"]*"\);$} $line]} {
                utl::error FLW 633 "Pin $pin: the scalar $replacing constraint is followed by '$line'."
            }
            set rows {}
            for {set row 0} {$row < [llength $data_slews]} {incr row} {
                lappend rows "\"[join [lrange $values [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] {, }]\""
            }
            lappend lines "          values([join $rows ", \\\n                 "]);"
            unset replacing
            incr written
            continue
        }
        lappend lines $line
    }
    if {!$templated} {
        utl::error FLW 630 "$lib_file has no cell group."
    }
    dict for {pin pin_checks} $measured {
        foreach key [dict keys $pin_checks] {
            if {![dict exists $done $pin $key]} {
                utl::error FLW 631 "$lib_file has no scalar $key constraint on pin $pin."
            }
        }
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    return $written
}

# Replaces the single input checks of a model written in this session by checks measured with
# the SDC's derates over the view's data and clock slews, after checking that the measurement
# repeats the written values at an ideal edge without derates. Unsets the session's derates.
# Returns a line for the log.
proc measure_model_inputs {lib_file} {
    global view_kept_check_pins view_data_slews_ps view_clock_slews_ps
    set channel [open $lib_file]
    set checks [model_input_checks [read $channel]]
    close $channel
    set kept [kept_input_pins $checks $view_kept_check_pins]
    set measured [measure_input_checks $checks $kept $view_data_slews_ps $view_clock_slews_ps]
    unset_timing_derate
    set compared [compare_input_checks $checks $kept [measure_input_checks $checks $kept 0 0] 0.05]
    set written [write_input_check_tables $lib_file $measured $view_data_slews_ps $view_clock_slews_ps]
    return "$written input checks measured over [llength $view_data_slews_ps] data and [llength $view_clock_slews_ps] clock slews; $compared repeat the written values at an ideal edge without derates; [llength $kept] pins keep the written values ([join $kept {, }])."
}
