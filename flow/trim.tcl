# Trim stage of either level: the setup, hold and slew misses that the ECO's route leaves,
# mended on the routed database by threshold-voltage swaps alone. In the kit's LEF, the R, L
# and SL twins of each of its 212 cells differ only in the FOREIGN name and the RVT, LVT or
# SLVT implant rectangles, so a swap keeps every wire, pin and site, the ECO's extraction stays
# valid and nothing is routed again. The level finishes from this stage's database.
#
# Each swap is tried on the extracted wires and kept only if it helps the endpoint or pin it
# was tried for; it is taken back if it takes the slack of the other kind on the paths through
# the cell's nets below where it stood and below its floor, or the design's worst slew up.
set design $::env(DESIGN)
set out_dir build/$design
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/lib/route.tcl
source flow/$design/setup.tcl
default_settings

# Setup is trimmed at SS up to trim_setup_target ps, hold at FF up to trim_hold_target ps, and
# slew at SS down to trim_slew_share of the Liberty limit. A swap for one kind may not take the
# other kind's slack on the paths through its cell's nets below the floor and below where it
# stood.
set trim_setup_target $eco_setup_margin
set trim_hold_target $eco_hold_margin
set trim_setup_floor 2.0
set trim_hold_floor 2.0
set trim_slew_share 0.95
# Swaps tried per endpoint or pin before it is given up
set trim_max_rounds 12

# Twin masters by speed, slowest first
set vt_order {R L SL}

# The same cell at another threshold voltage: NAME_ASAP7_75t_VT, or "" for a cell with no twin
proc vt_twin {master_name vt} {
    if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master_name -> base]} {
        return ""
    }
    set twin ${base}_$vt
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
        return ""
    }
    return $twin
}

proc vt_of {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

# The master's name of an instance of the timing network
proc master_of {inst} {
    return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

# Twins of an instance's master that are faster (direction 1) or slower (-1) than it, nearest
# first
proc vt_twins {inst direction} {
    set master [master_of $inst]
    set vt [vt_of $master]
    if {$vt eq ""} {
        return {}
    }
    set index [lsearch $::vt_order $vt]
    set twins {}
    for {set i [expr {$index + $direction}]} {$i >= 0 && $i < [llength $::vt_order]} {incr i $direction} {
        set twin [vt_twin $master [lindex $::vt_order $i]]
        if {$twin ne ""} {
            lappend twins $twin
        }
    }
    return $twins
}

proc swap_master {inst master_name} {
    replace_cell $inst $master_name
}

# The path of least slack in a list, or "" for none. A search gives one list for each path
# group, so its first path need not be the worst: a set_max_delay path has a group of its own.
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Worst slack of one kind, setup at SS or hold at FF, over the paths through the nets of one
# instance: those that it drives and those that drive it, whose other loads see its input
# pins' capacitance
proc local_worst {kind inst} {
    set corner [expr {$kind eq "max" ? "SS" : "FF"}]
    set nets {}
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $inst]] {
        if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        return 1e9
    }
    set path [worst_path [find_timing_paths -path_delay $kind -scenes $corner -through $nets -group_path_count 1]]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

# An endpoint by name: a pin, or a port of the level
proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        return $pin
    }
    return [get_ports $name]
}

# Worst path to one endpoint, a pin or a port: setup at SS or hold at FF
proc endpoint_path {kind pin} {
    set corner [expr {$kind eq "max" ? "SS" : "FF"}]
    return [worst_path [find_timing_paths -path_delay $kind -scenes $corner -to $pin -group_path_count 1]]
}

# Instances that drive the points of a path: standard cells off the clock network, the launch
# and capture registers included only where they are no scan flop, since a scan flop's swap
# moves the shift mode's paths too
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} continue
        set inst [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $inst] getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
        if {[vt_of [$master getName]] eq ""} continue
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# The pins that break the slew limit at SS, each as {pin slew limit}
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes SS -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*\(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend pins [list $pin $slew $limit]
        }
    }
    return $pins
}

proc worst_slew_excess {} {
    set worst 0.0
    foreach item [slew_violators] {
        lassign $item pin slew limit
        set worst [expr {max($worst, $slew - $limit)}]
    }
    return $worst
}

# One endpoint's slack brought to target by swaps along its worst path. Setup takes faster
# twins and hold slower ones; each round keeps the single swap that helps most and passes the
# guards, and the endpoint is given up when no swap helps.
proc trim_endpoint {kind pin target} {
    set other [expr {$kind eq "max" ? "min" : "max"}]
    set floor [expr {$kind eq "max" ? $::trim_hold_floor : $::trim_setup_floor}]
    set direction [expr {$kind eq "max" ? 1 : -1}]
    set swaps 0
    set refused {}
    for {set round 0} {$round < $::trim_max_rounds} {incr round} {
        set path [endpoint_path $kind $pin]
        set slack [get_property $path slack]
        if {$slack >= $target} break
        set slew_guard [worst_slew_excess]
        set trials {}
        foreach inst [path_cells $path] {
            set original [master_of $inst]
            foreach twin [vt_twins $inst $direction] {
                if {[lsearch -exact $refused [get_full_name $inst]:$twin] >= 0} continue
                swap_master $inst $twin
                set gain [expr {[get_property [endpoint_path $kind $pin] slack] - $slack}]
                swap_master $inst $original
                if {$gain > 0.05} {
                    lappend trials [list $gain $inst $original $twin]
                }
            }
        }
        set kept 0
        foreach trial [lsort -real -decreasing -index 0 $trials] {
            lassign $trial gain inst original twin
            set guard [expr {min([local_worst $other $inst], $floor)}]
            set own_guard [expr {min([local_worst $kind $inst], $target)}]
            swap_master $inst $twin
            if {[local_worst $other $inst] >= $guard && [local_worst $kind $inst] >= $own_guard
                && [worst_slew_excess] <= $slew_guard} {
                incr swaps
                set kept 1
                break
            }
            swap_master $inst $original
            lappend refused [get_full_name $inst]:$twin
        }
        if {!$kept} break
    }
    return $swaps
}

# Endpoints under the target, worst first, trimmed one by one
proc trim_timing {kind target} {
    set corner [expr {$kind eq "max" ? "SS" : "FF"}]
    set name [expr {$kind eq "max" ? "setup" : "hold"}]
    set ends [lmap path [find_timing_paths -path_delay $kind -scenes $corner -slack_max $target \
        -group_path_count 100000 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
    set swaps 0
    set met 0
    foreach end $ends {
        incr swaps [trim_endpoint $kind [endpoint_object $end] $target]
        if {[get_property [endpoint_path $kind [endpoint_object $end]] slack] >= $target} {
            incr met
        }
    }
    utl::info FLW 501 "$name: [llength $ends] endpoints under $target ps, $met brought to it, $swaps swaps."
    return $swaps
}

# Slew: each pin over trim_slew_share of its limit gets a faster twin of its net's driver
proc trim_slew {} {
    set swaps 0
    set pins [slew_violators]
    foreach item $pins {
        lassign $item name slew limit
        set pin [endpoint_object $name]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} continue
        set inst [get_cells -of_objects $drivers]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        set original [master_of $inst]
        set hold_guard [expr {min([local_worst min $inst], $::trim_hold_floor)}]
        set setup_guard [expr {min([local_worst max $inst], $::trim_setup_floor)}]
        foreach twin [vt_twins $inst 1] {
            swap_master $inst $twin
            if {[local_worst min $inst] >= $hold_guard && [local_worst max $inst] >= $setup_guard} {
                incr swaps
                set original $twin
                if {[llength [lsearch -all -index 0 [slew_violators] $name]] == 0} break
            } else {
                swap_master $inst $original
                break
            }
        }
    }
    utl::info FLW 502 "slew: [llength $pins] pins over [format %.0f [expr {100 * $::trim_slew_share}]]% of the limit, $swaps swaps."
    return $swaps
}

set_thread_count 6
read_platform {SS FF} $block_lefs $block_libs
read_db $out_dir/6_eco.odb
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_eco_after.spef
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/$design/func.sdc
free_scan_enable
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl
report_eco_figures $out_dir/6_trim_before.txt

# While the trim runs, the design's slew limit is trim_slew_share of the Liberty limit on the
# slew report's worst pin; the Liberty's limits stand again for the figures.
sta::redirect_string_begin
report_check_types -max_slew -scenes SS -digits 4
set text [sta::redirect_string_end]
if {![regexp -line {^\s*\S+\s+([0-9.]+)\s+[0-9.]+\s+[-0-9.]+\s*\((MET|VIOLATED)\)} $text -> slew_limit]} {
    utl::error FLW 504 "No slew limit in the slew report."
}
set_max_transition [expr {$trim_slew_share * $slew_limit}] [current_design]
set swaps 0
incr swaps [trim_slew]
incr swaps [trim_timing max $trim_setup_target]
incr swaps [trim_timing min $trim_hold_target]
utl::info FLW 503 "$swaps threshold-voltage swaps in all."
set_max_transition 1e6 [current_design]

write_db $out_dir/6_trim.odb
# No wire moved, so the router's last report is the ECO's
file copy -force $out_dir/6_eco_drc.rpt $out_dir/6_trim_drc.rpt
report_route_paths $out_dir/6_trim_paths.txt
report_eco_figures $out_dir/6_trim_figures.txt
