# Constraints and timing figures

# Reads an SDC with every STA warning raised as an error, so that a name that
# matches nothing stops the run instead of dropping a constraint.
proc read_constraints {file} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        ::sta::sta_error $id "$message (warnings are errors while constraints are read)"
    }
    set failed [catch {read_sdc $file} result options]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        return -options $options $result
    }
}

# Scan enable is left free in the flow, so that its tree is built and the shift paths get
# repaired too. Its own paths count only in shift, at a tenth of the rate, so setup repair
# in the functional mode leaves them alone.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# Fails on any unconstrained endpoint, unclocked register, loop or other check_setup finding
proc require_clean_setup {report_file} {
    check_setup -verbose > $report_file
    set channel [open $report_file]
    set findings [string trim [read $channel]]
    close $channel
    if {$findings ne ""} {
        puts $findings
        error "check_setup is not clean, see $report_file"
    }
}

# Placed figures: cells, utilization, Vt mix and slack, one line each
proc report_figures {report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0
    set taps 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
        } else {
            incr cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        }
        set cell_area [expr {$cell_area + $area}]
    }
    set lines [list \
        "cells $cells" \
        "taps $taps" \
        "cell_area_um2 [format %.1f $cell_area]" \
        "macro_area_um2 [format %.1f $macro_area]" \
        "core_area_um2 [format %.1f $core_area]" \
        "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]" \
        "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]" \
        "worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]" \
        "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"]
    # The core width that would give the target utilization at this height
    if {[info exists ::target_utilization]} {
        set core_height [expr {double([$core dy]) / $dbu}]
        set width [expr {($cell_area + $macro_area) / $::target_utilization / $core_height}]
        lappend lines "core_width_for_target_um [format %.2f $width]"
    }
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
