# Flat timing of the top over its eight slices, one mode and corner a session:
# MODE=func CORNER=SS sta -no_init -exit checks/flat_timing/flat_timing.tcl
# TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF and WORK override the final netlists, the
# finishing stage's parasitics and the work folder.
set start [clock seconds]

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set mode [setting MODE ""]
set corner [setting CORNER ""]
set label "flat_timing $mode $corner"

proc fail {message} {
    puts "$::label: FAIL: $message"
    exit 1
}

proc figure {text} {
    puts "$::label: $text"
}

# A tool command that stops with an error fails the check
proc run {args} {
    if {[catch {uplevel 1 $args} message]} { fail "$args: $message" }
}

if {$mode ni {func shift} || $corner ni {SS FF}} {
    fail "MODE must be func or shift, and CORNER SS or FF"
}

set top_netlist [setting TOP_NETLIST build/idt_top/final/idt_top.v]
set slice_netlist [setting SLICE_NETLIST build/idt_slice/final/idt_slice.v]
set top_spef [setting TOP_SPEF build/idt_top/6_final_$corner.spef]
set slice_spef [setting SLICE_SPEF build/idt_slice/6_final_$corner.spef]
set top_sdc constraints/idt_top/$mode.sdc
set slice_sdc constraints/idt_slice/$mode.sdc
set work_dir [setting WORK build/checks2/flat_timing/${mode}_$corner]

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source checks/flat_timing/reference.tcl
set libraries [liberty_files $corner]
foreach file [list {*}$libraries $top_netlist $slice_netlist $top_spef $slice_spef $top_sdc $slice_sdc] {
    if {![file isfile $file]} { fail "$file is missing" }
}
file delete -force $work_dir
file mkdir $work_dir

# A cell without a Liberty view would drop its paths without a word. Only physical cells may lack one.
proc require_timing_views {} {
    set masters {}
    foreach inst [get_cells -hierarchical *] {
        dict set masters [get_property $inst ref_name] 1
    }
    set missing {}
    foreach master [dict keys $masters] {
        if {$master eq "idt_slice" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {![llength [get_lib_cells -quiet */$master]]} { lappend missing $master }
    }
    if {[llength $missing]} { fail "no Liberty view for [lrange $missing 0 4]" }
}

# Every driver with a load must carry parasitics, so that a SPEF of another netlist fails.
# The tree's dummy loads drive nothing and are let through.
proc require_parasitics {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        fail "report_parasitic_annotation gave no count:\n$report"
    }
    set bare {}
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [set net [$pin net]] eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} { fail "[llength $bare] loaded drivers have no parasitics, such as [lrange $bare 0 2]" }
}

# Worst hold slack over the endpoints whose names match a pattern, in ps
proc worst_hold {pattern} {
    set worst ""
    foreach pin [sta::endpoints] {
        if {![string match $pattern [get_full_name $pin]]} continue
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { fail "no timed endpoint matches $pattern" }
    return $worst
}

# Liberty, with the clock gates mended
# A clock gate held open by SE passes no rising edge in OpenSTA, because the condition on its
# falling arc then disables the default arc. Every register behind a gate would go untimed in
# shift, so the sequential cells are read from copies without that condition.
# The kit's Liberty also puts timing groups on some output pins, which STA ignores.
suppress_msg 1212
foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]]} {
        set channel [open $library]
        set text [read $channel]
        close $channel
        regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set library $work_dir/[file tail $library]
        set channel [open $library w]
        puts -nonewline $channel $text
        close $channel
    }
    run read_liberty $library
}

# Slice alone
# Its own hold is kept for comparison, because flat timing reads hold inside a block a few
# ps worse than the block alone.
run read_verilog $slice_netlist
run link_design idt_slice
require_timing_views
run read_spef $slice_spef
require_parasitics
set ::clock_tree_built 1
run read_constraints $slice_sdc
set_propagated_clock [all_clocks]
set alone_hold [worst_hold */*]

# Both levels, flat
run read_verilog $slice_netlist
run read_verilog $top_netlist
run link_design idt_top
require_timing_views
set slices [lsort [lmap slice [get_cells -filter "ref_name == idt_slice" *] {get_full_name $slice}]]
if {[llength $slices] != 8} { fail "the top holds [llength $slices] slices, not 8" }
run read_spef $top_spef
foreach slice $slices {
    run read_spef -path $slice $slice_spef
}
require_parasitics
set ::clock_tree_built 1
# The top's budgets count from its own registers, as in its sign-off, where the slices are
# blocks with Liberty views.
run read_constraints_outside $top_sdc [lmap slice $slices {string cat $slice /clk_core}]
set_propagated_clock [all_clocks]
# The macros have only a typical view. The top's SDC never sees them, so they get the
# doubled derate of the slice's SDC here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budget reference
# The chosen register may lie up to 1 ps further from the mean than the nearest one, because
# at_mean_arrival and this check find the registers by different routes.
lassign [reference_faults [budget_references $work_dir/constraints.sdc] $slices 1.0] faults lines
foreach line $lines {
    figure $line
}
if {[llength $faults]} { fail [join $faults "; "] }

# Slack
# Setup and hold are both judged at each corner. Hold at SS matters across the slice
# boundary, where the skew between the two levels' trees is largest.
set misses {}
foreach check {setup hold} side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1 \
        > $work_dir/paths_$check.txt
    figure "$check worst slack [format %.1f $worst] ps"
    figure "$check violating endpoints $violations"
    if {$worst < 0} {
        lappend misses "$violations endpoints miss $check, see $work_dir/paths_$check.txt"
    }
}
set flat_hold [worst_hold u_slice*/*]
figure "hold inside the slices [format %.1f $flat_hold] ps flat, [format %.1f $alone_hold] ps alone"

# Insertion delay of clk_core at every register and macro clock pin, midway between early and late
set clock_pins [all_registers -clock_pins -clock clk_core]
foreach macro [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
    lappend clock_pins [get_pins [get_full_name $macro]/clk]
}
set latency {}
foreach pin $clock_pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        fail "no clk_core arrival at [get_full_name $pin]"
    }
    dict set latency [file dirname [get_full_name $pin]] [expr {($early + $late) / 2.0}]
}
set levels {"the top's registers" {} "the slices' registers and macros" {}}
dict for {register value} $latency {
    dict lappend levels [expr {[string match u_slice* $register] ? "the slices' registers and macros" : "the top's registers"}] $value
}
dict for {level values} $levels {
    if {![llength $values]} { fail "no clk_core register among $level" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure [format "clk_core insertion at %s %.1f to %.1f ps, mean %.1f, %d pins" \
        $level [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [llength $values]]
}

# Skew across slice ports: the slice register's latency less the top register's, for every
# register pair that a slice port joins. Arcs that the mode switches off are traced too.
proc registers {pins} {
    set found {}
    foreach pin $pins {
        set register [file dirname [get_full_name $pin]]
        if {[dict exists $::latency $register]} { lappend found $register }
    }
    return [lsort -unique $found]
}

set channel [open $work_dir/port_skew.txt w]
set skews {}
foreach slice $slices {
    set joined 0
    foreach pin [get_pins $slice/*] {
        set name [get_full_name $pin]
        if {$name eq "$slice/clk_core"} continue
        if {[get_property $pin direction] eq "input"} {
            set outside [registers [get_fanin -to $pin -startpoints_only -flat -trace_arcs all]]
            set inside [registers [get_fanout -from $pin -endpoints_only -flat -trace_arcs all]]
        } else {
            set inside [registers [get_fanin -to $pin -startpoints_only -flat -trace_arcs all]]
            set outside [registers [get_fanout -from $pin -endpoints_only -flat -trace_arcs all]]
        }
        set outside [lsearch -all -inline -not $outside u_slice*]
        set inside [lsearch -all -inline $inside $slice/*]
        if {![llength $outside] || ![llength $inside]} continue
        incr joined
        foreach top_register $outside {
            foreach slice_register $inside {
                set skew [expr {[dict get $latency $slice_register] - [dict get $latency $top_register]}]
                lappend skews [list $skew $name $top_register $slice_register]
                puts $channel [format "%8.1f  %s  %s  %s" $skew $name $top_register $slice_register]
            }
        }
    }
    if {!$joined} { fail "no slice port of $slice joins a top register to a slice register" }
}
close $channel
set sorted [lsort -real -index 0 $skews]
lassign [lindex $sorted 0] low low_pin
lassign [lindex $sorted end] high high_pin
figure [format "flat skew across slice ports %.1f ps (%s) to %.1f ps (%s), %d register pairs" \
    $low $low_pin $high $high_pin [llength $skews]]

set seconds [expr {[clock seconds] - $start}]
if {[llength $misses]} {
    fail "[join $misses {; }] ($seconds s)"
}
puts "$label: PASS ($seconds s)"
