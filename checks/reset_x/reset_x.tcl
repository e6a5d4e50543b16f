# Four-state reset check: tclsh checks/reset_x/reset_x.tcl LEVEL ?-json FILE? ?-work DIR?
package require json

set level [lindex $argv 0]
set options [dict merge [dict create -json designs/$level.json -work build/checks/reset_x/$level] [lrange $argv 1 end]]
set manifest_file [dict get $options -json]
set work_dir [dict get $options -work]
set harness checks/reset_x/${level}_reset_tb.v
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_models $flow_home/platforms/asap7/verilog/stdcell

proc fail {message} {
    puts "reset_x $::level: FAIL: $message"
    exit 1
}

# Sources from the design manifest
foreach file [list $manifest_file $harness] {
    if {![file isfile $file]} { fail "$file is missing" }
}
set channel [open $manifest_file]
set manifest [json::json2dict [read $channel]]
close $channel

set sources [dict get $manifest files]
foreach macro [dict get $manifest macros] {
    # A hardened block of our own is simulated as its RTL, which the file list holds
    if {"rtl/$macro.v" in $sources} {
        continue
    }
    lappend sources sim/$macro.v
}

# The clock gate cell comes from the kit's model, and its latch primitive from the INVBUF file.
lappend sources $kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
lappend sources $harness
foreach file $sources {
    if {![file isfile $file]} { fail "$file is missing" }
}
set includes [lmap dir [dict get $manifest inc] {string cat -I $dir}]

file mkdir $work_dir
set start [clock milliseconds]

# Build
set image $work_dir/sim.vvp
set build_log $work_dir/build.log
if {[catch {exec iverilog -g2012 -s ${level}_reset_tb -o $image {*}$includes {*}$sources > $build_log 2>@1}]} {
    puts [exec tail -20 $build_log]
    fail "iverilog could not build the simulation (see $build_log)"
}

# Run
set run_log $work_dir/run.log
set crashed [catch {exec timeout 120 vvp -n $image > $run_log 2>@1}]
set channel [open $run_log]
set lines [split [string trim [read $channel]] \n]
close $channel
foreach line $lines {
    if {[string match RESET_X* $line]} { puts $line }
}
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]

if {$crashed} { fail "the simulation crashed or timed out after $seconds s (see $run_log)" }
if {[lsearch -glob $lines "RESET_X PASS $level"] < 0} { fail "see $run_log ($seconds s)" }
puts "reset_x $level: PASS ($seconds s)"
