# The scan shift check must pass on a stitched netlist and fail on copies with a broken chain:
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

# Each damage and a line that the check must print for it
set first_si [pin_net $text $first SI]
set second_si [pin_net $text $second SI]
set cases [list \
    cut [set_pin $text $first SI ""] {the chain is cut} \
    swap [set_pin [set_pin $text $first SI $second_si] $second SI $first_si] {on no chain} \
    enable [set_pin $text $first SE "1'b0"] {SCAN_SHIFT FAIL} \
]

set failures 0
foreach {damage damaged expected} $cases {
    set damaged_file $work_dir/$damage/[file tail $source]
    file mkdir [file dirname $damaged_file]
    set channel [open $damaged_file w]
    puts -nonewline $channel $damaged
    close $channel
    lassign [run_check $damaged_file $work_dir/$damage/run] failed output
    if {!$failed || [string first $expected $output] < 0} {
        puts "FAIL: the check does not catch the $damage damage"
        incr failures
    } else {
        puts "ok: the $damage damage is caught ($expected)"
    }
}

if {$failures} { exit 1 }
puts "PASS: scan shift check test, $name"
