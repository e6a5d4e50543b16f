# Top mutants on a slice's upd_ready against the original top: tclsh checks/mutant_equiv/mutant_equiv.tcl CASE ?-work DIR?
package require json

set case_name [lindex $argv 0]
set options [dict merge [dict create -work build/checks/mutant_equiv/$case_name] [lrange $argv 1 end]]
set work_dir [file normalize [dict get $options -work]]
set root [pwd]
set check_dir $root/checks/mutant_equiv

# Mutants as the top's mutant report gives them: slice, text of the upd_ready line, its
# replacement, and the verdict the proof must reach. observable_low holds upd_ready low after
# every request, so the engine stalls and the proof must refute it. walk_in_step is the lemma
# that the other cases use for the clearing walks.
set cases {
    walk_in_step {
        harness walk_step_harness expect proved
        about {reset pipeline and walk of every slice equal to slice 0's}
    }
    20 {
        harness upd_ready_harness slice 7 text {walk_active | respond |} mutated {1'b1 |} expect proved
        about {'walk_active | respond' stuck at 1}
    }
    106 {
        harness upd_ready_harness slice 5 text {~transfer} mutated {1'b1} expect proved
        about {'~transfer' stuck at 1}
    }
    observable_low {
        harness upd_ready_harness slice 7 text {| respond |} mutated {| 1'b0 |} expect refuted
        about {'respond' stuck at 0}
    }
}

proc fail {message} {
    puts "mutant_equiv $::case_name: FAIL: $message"
    exit 1
}

if {![dict exists $cases $case_name]} {
    fail "unknown case; the cases are [dict keys $cases]"
}
set mutant [dict get $cases $case_name]
set top [dict get $mutant harness]
set channel [open $check_dir/$top.sv]
set harness [read $channel]
close $channel

# Cut points, each a signal that may take any value in any cycle. That covers whatever the
# logic behind it could give, so a proof with the cut holds without it.
if {$top eq "walk_step_harness"} {
    # The walks see the rest of the top only through slice_reset
    set cuts [list w:dut.slice_reset]
    set ties {}
    set summary [dict get $mutant about]
} else {
    set slice [dict get $mutant slice]

    # Mutated register update, from the slice's RTL
    set channel [open rtl/idt_slice.v]
    set lines [split [read $channel] \n]
    close $channel
    set found [lsearch -all -regexp $lines {^\s*upd_ready\s*<=}]
    if {[llength $found] != 1} {
        fail "rtl/idt_slice.v has [llength $found] lines that assign upd_ready, not one"
    }
    regexp {upd_ready\s*<=\s*(.*);} [lindex $lines [lindex $found 0]] -> expression
    set text [dict get $mutant text]
    set count 0
    for {set at [string first $text $expression]} {$at >= 0} {set at [string first $text $expression [incr at]]} {
        incr count
    }
    if {$count != 1} {
        fail "'$text' occurs $count times in the upd_ready line, not once"
    }
    set mutated [string map [list $text [dict get $mutant mutated]] $expression]

    # The shadow reads the slice's own signals, and its own value where the slice reads upd_ready
    set next ""
    foreach token [regexp -all -inline {[0-9]+'[bdh][0-9a-fA-F]+|[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z0-9_]+} $mutated] {
        if {$token eq "upd_ready"} {
            append next shadow_ready
        } elseif {[regexp {^[A-Za-z_]} $token]} {
            append next dut.u_slice$slice.$token
        } else {
            append next $token
        }
    }
    set harness [string map [list @SLICE@ $slice @READY_NEXT@ $next] $harness]

    # The engine may issue any operation to any slice whenever it is not waiting for a
    # response, an update slot may be taken in any cycle, the FIFO pointers may read zero at
    # any time, and the walks may end in any cycle. The walks stay in step, which is the
    # walk_in_step lemma, so slice 0's free walk counter drives the other seven.
    set cuts [list w:dut.u_engine.issuing w:dut.u_engine.issue_slice w:dut.u_engine.issue_op \
        w:dut.u_handshake_core.pointers_zero w:dut.u_handshake_ring.pointers_zero w:dut.u_slice0.walk_address]
    set ties {}
    for {set index 0} {$index < 8} {incr index} {
        lappend cuts w:dut.u_slice$index.slot_age w:dut.u_slice$index.request_op
        if {$index > 0} {
            append ties "connect -unset \\dut.u_slice$index.walk_address\n"
            append ties "connect -set \\dut.u_slice$index.walk_address \\dut.u_slice0.walk_address\n"
        }
    }
    set summary "u_slice$slice.upd_ready [dict get $mutant about]"
}

# Harness and proof script
file delete -force $work_dir
file mkdir $work_dir
set channel [open $work_dir/harness.sv w]
puts -nonewline $channel $harness
close $channel

set channel [open designs/idt_top.json]
set manifest [json::json2dict [read $channel]]
close $channel
set sources [lmap file [dict get $manifest files] {string cat $root/$file}]
set includes [lmap dir [dict get $manifest inc] {string cat -I $root/$dir}]

# Both clocks run free through clk2fflogic. Every register starts at zero, as in the mutant
# check's own proofs.
# Each case has three hours unless MUTANT_EQUIV_SECONDS says otherwise: survivor 106 took
# 3,631 s to prove, past the hour that the proofs first had.
set proof_timeout 10800
if {[info exists ::env(MUTANT_EQUIV_SECONDS)]} {
    set proof_timeout $::env(MUTANT_EQUIV_SECONDS)
}
set channel [open $work_dir/$case_name.sby w]
puts $channel "# Written by checks/mutant_equiv/mutant_equiv.tcl
\[options\]
mode prove

\[engines\]
abc pdr

\[script\]
read_slang $includes $sources $check_dir/formal_cells.sv $work_dir/harness.sv --top $top
hierarchy -top $top
proc
flatten
cutpoint $cuts
${ties}setundef -zero -init
clk2fflogic
setundef -undriven -anyseq
setundef -anyseq
opt_clean"
close $channel

# Proof
set start [clock seconds]
set log $work_dir/sby.log
catch {exec timeout $proof_timeout sby -f $work_dir/$case_name.sby > $log 2>@1}
set seconds [expr {[clock seconds] - $start}]
set channel [open $log]
set output [read $channel]
close $channel
if {[regexp {DONE \(PASS} $output]} {
    set verdict proved
} elseif {[regexp {DONE \(FAIL} $output]} {
    set verdict refuted
} else {
    set verdict undecided
}

set summary "$summary: $verdict in $seconds s"
if {$verdict ne [dict get $mutant expect]} {
    fail "$summary, expected [dict get $mutant expect] (see $log)"
}
if {$verdict eq "proved" && $top eq "upd_ready_harness"} {
    puts "mutant_equiv $case_name: PASS: $summary, so equal to the original top at its ports"
} elseif {$verdict eq "proved"} {
    puts "mutant_equiv $case_name: PASS: $summary"
} else {
    puts "mutant_equiv $case_name: PASS: $summary, as it must be"
}
