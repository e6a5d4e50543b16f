# The scan shift check must pass on a stitched netlist and on one with a deeper clock branch,
# and fail on copies with a broken chain:
# tclsh tests/checks/scan_shift_test.tcl NAME NETLIST_OR_ODB ?-blocks {NETLIST ...}?
source checks/scan_shift/netlist.tcl

set name [lindex $argv 0]
set source [lindex $argv 1]
set blocks [dict get [dict merge {-blocks {}} [lrange $argv 2 end]] -blocks]
set work_dir build/checks/tests/scan_shift/$name
file delete -force $work_dir
file mkdir $work_dir

proc run_check {netlist run_dir} {
    set failed [catch {exec tclsh checks/scan_shift/scan_shift.tcl $::name $netlist -blocks $::blocks -work $run_dir 2>@1} output]
    return [list $failed $output]
}

lassign [run_check $source $work_dir/clean] failed output
if {$failed} {
    puts "FAIL: the check rejects the undamaged netlist\n[join [lrange [split $output \n] end-5 end] \n]"
    exit 1
}
puts "ok: the undamaged netlist passes"
if {[file extension $source] eq ".odb"} {
    set source $work_dir/clean/$name.v
}

# Flops in the middle of the longest run of this level's own flops on one chain
set ::modules {}
set ::chain_cache {}
set ::module_chains {}
foreach netlist [list {*}$blocks $source] { read_netlist $netlist }
set flops {}
foreach out_bit [expand_bits $name scan_out] {
    set members [lsearch -all -inline -not [lindex [trace_chain $name $out_bit] 3] */*]
    if {[llength $members] > [llength $flops]} { set flops $members }
}
if {[llength $flops] < 8} {
    puts "FAIL: no chain of $name has eight flops of its own to damage"
    exit 1
}
set middle [expr {[llength $flops] / 2}]
set first [lindex $flops $middle]
set second [lindex $flops [expr {$middle + 4}]]

set channel [open $source]
set text [read $channel]
close $channel

# Start and end of an instance statement, found by its name
proc instance_span {text instance} {
    foreach written [list "\\$instance " "$instance "] {
        set position 0
        while {[set position [string first $written $text $position]] >= 0} {
            set line_start [expr {[string last \n $text $position] + 1}]
            if {[regexp {^\s*SDF\w+\s+$} [string range $text $line_start [expr {$position - 1}]]]} {
                return [list $line_start [string first ";" $text $position]]
            }
            incr position
        }
    }
    error "instance $instance is not in the netlist"
}

# Span of a pin's connection inside the parentheses, for example SI in .SI(net)
proc pin_span {text instance pin} {
    lassign [instance_span $text $instance] start end
    set open [string first ".$pin\(" $text $start]
    if {$open < 0 || $open > $end} { error "$instance has no $pin pin" }
    set open [expr {$open + [string length $pin] + 2}]
    return [list $open [expr {[string first ")" $text $open] - 1}]]
}

proc pin_net {text instance pin} {
    return [string range $text {*}[pin_span $text $instance $pin]]
}

proc set_pin {text instance pin net} {
    lassign [pin_span $text $instance $pin] start end
    return "[string range $text 0 [expr {$start - 1}]]$net[string range $text [expr {$end + 1}] end]"
}

# Cells added to the level's own module: their wires after its port list, since Icarus wants
# a wire declared before its first use, and the cells ahead of its endmodule
proc add_cells {text wires cells} {
    if {![regexp -indices "\\mmodule\\s+$::name\\M" $text span]} { error "module $::name is not in the netlist" }
    set header_end [string first ";" $text [lindex $span 0]]
    set end [string first endmodule $text $header_end]
    return "[string range $text 0 $header_end]\n[join $wires \n][string range $text [expr {$header_end + 1}] [expr {$end - 1}]][join $cells \n]\n[string range $text $end end]"
}

# A flop's clock through a row of buffers, or through an inverter
proc delay_clock {text instance buffers} {
    set clock [pin_net $text $instance CLK]
    set wires {}
    set cells {}
    for {set index 1} {$index <= $buffers} {incr index} {
        lappend wires "wire scan_test_clock_$index;"
        lappend cells "BUFx2_ASAP7_75t_R scan_test_buffer_$index (.A($clock), .Y(scan_test_clock_$index));"
        set clock scan_test_clock_$index
    }
    return [add_cells [set_pin $text $instance CLK $clock] $wires $cells]
}

proc invert_clock {text instance} {
    set cells [list "INVx1_ASAP7_75t_R scan_test_inverter (.A([pin_net $text $instance CLK]), .Y(scan_test_inverted_clock));"]
    return [add_cells [set_pin $text $instance CLK scan_test_inverted_clock] [list "wire scan_test_inverted_clock;"] $cells]
}

# Each damage and a line that the check must print for it
# A flop on the falling edge takes its bit half a cycle after its predecessor, so the bit
# passes both in one cycle and the chain shifts as one flop shorter than traced.
set first_si [pin_net $text $first SI]
set second_si [pin_net $text $second SI]
set cases [list \
    cut [set_pin $text $first SI ""] {the chain is cut} \
    swap [set_pin [set_pin $text $first SI $second_si] $second SI $first_si] {on no chain} \
    enable [set_pin $text $first SE "1'b0"] {SCAN_SHIFT FAIL} \
    skip [invert_clock $text $first] {SCAN_SHIFT FAIL} \
]

# A flop whose clock passes eight more buffers than its predecessor's must still shift. With
# zero-delay models the predecessor's new output reached it ahead of its own edge, as on chain
# 16 of the top, where a gated branch 27 cells deeper than the one before it skipped a flop.
lappend cases clock_depth [delay_clock $text $first 8] {}

# The copies are simulated side by side, SCAN_TEST_JOBS at a time (default 3); each check is
# one single-threaded simulation.
set jobs 3
if {[info exists ::env(SCAN_TEST_JOBS)]} { set jobs $::env(SCAN_TEST_JOBS) }
proc start_check {damage damaged} {
    set damaged_file $::work_dir/$damage/[file tail $::source]
    file mkdir [file dirname $damaged_file]
    set channel [open $damaged_file w]
    puts -nonewline $channel $damaged
    close $channel
    set pipe [open "|tclsh checks/scan_shift/scan_shift.tcl $::name $damaged_file -blocks [list $::blocks] -work $::work_dir/$damage/run 2>@1" r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list read_check $damage $pipe]
}
proc read_check {damage pipe} {
    append ::check_output($damage) [read $pipe]
    if {![eof $pipe]} return
    fconfigure $pipe -blocking 1
    set ::check_failed($damage) [catch {close $pipe}]
    incr ::running -1
}

set pending $cases
set running 0
while {[llength $pending] || $running} {
    while {[llength $pending] && $running < $jobs} {
        set pending [lassign $pending damage damaged expected]
        set check_output($damage) ""
        start_check $damage $damaged
        incr running
    }
    vwait running
}

set failures 0
foreach {damage damaged expected} $cases {
    if {$damage eq "clock_depth"} {
        if {$check_failed($damage)} {
            puts "FAIL: the check rejects a chain flop behind eight clock buffers\n[join [lrange [split $check_output($damage) \n] end-5 end] \n]"
            incr failures
        } else {
            puts "ok: a chain flop behind eight clock buffers passes"
        }
    } elseif {!$check_failed($damage) || [string first $expected $check_output($damage)] < 0} {
        puts "FAIL: the check does not catch the $damage damage"
        incr failures
    } else {
        puts "ok: the $damage damage is caught ($expected)"
    }
}

if {$failures} { exit 1 }
puts "PASS: scan shift check test, $name"
