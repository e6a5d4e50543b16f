# The reset check must pass on the RTL and fail on copies in which a reset is lost:
# tclsh tests/checks/reset_x_test.tcl LEVEL ?-json DESIGN_JSON?
package require json
package require json::write

set level [lindex $argv 0]
set options [dict merge [dict create -json designs/$level.json] [lrange $argv 1 end]]
set manifest_file [dict get $options -json]
set work_dir build/checks/tests/reset_x/$level
file delete -force $work_dir
file mkdir $work_dir

proc run_check {manifest run_dir} {
    set failed [catch {exec tclsh checks/reset_x/reset_x.tcl $::level -json $manifest -work $run_dir 2>@1} output]
    return [list $failed $output]
}

set failures 0
lassign [run_check $manifest_file $work_dir/clean] failed output
if {$failed} {
    puts "FAIL: the check rejects the undamaged RTL\n[join [lrange [split $output \n] end-5 end] \n]"
    exit 1
}
puts "ok: the undamaged RTL passes"

# Each damage: the file, its text and replacement, and a line that the check must print.
# Icarus takes the else branch of an if on X, so a lost reset shows only where the register
# then keeps or loads an unknown value.
set cases {
    idt_slice {
        out_valid rtl/idt_slice.v
        {out_valid <= rst_n & ~reset & l4_valid;}
        {out_valid <= l4_valid;}
        {out_valid unknown}

        walk rtl/idt_slice.v
        {walk_active <= 1'b1;}
        {walk_active <= walk_active;}
        {in_ready unknown}
    }
    idt_top {
        slice3 rtl/idt_top.v
        "u_slice3 (\n        .clk_core(clk_core),\n        .rst_n(~slice_reset),"
        "u_slice3 (\n        .clk_core(clk_core),\n        .rst_n(1'b1),"
        {ig3_ready unknown}
    }
}

set channel [open $manifest_file]
set manifest [json::json2dict [read $channel]]
close $channel

foreach {damage file text replacement expected} [dict get $cases $level] {
    set case_dir $work_dir/$damage
    file mkdir $case_dir

    # Damaged copy of one source file
    set channel [open $file]
    set content [read $channel]
    close $channel
    set position [string first $text $content]
    if {$position < 0} {
        puts "FAIL: the $damage damage no longer applies, because $file has no '$text'"
        incr failures
        continue
    }
    set content [string replace $content $position [expr {$position + [string length $text] - 1}] $replacement]
    set damaged_file $case_dir/[file tail $file]
    set channel [open $damaged_file w]
    puts -nonewline $channel $content
    close $channel

    # Manifest that names the copy
    set files [lmap source [dict get $manifest files] {expr {$source eq $file ? $damaged_file : $source}}]
    set damaged_manifest $case_dir/$level.json
    set channel [open $damaged_manifest w]
    puts $channel [json::write object \
        files [json::write array {*}[lmap source $files {json::write string $source}]] \
        inc [json::write array {*}[lmap dir [dict get $manifest inc] {json::write string $dir}]] \
        macros [json::write array {*}[lmap macro [dict get $manifest macros] {json::write string $macro}]]]
    close $channel

    lassign [run_check $damaged_manifest $case_dir/run] failed output
    if {!$failed || [string first $expected $output] < 0} {
        puts "FAIL: the check does not catch the $damage damage"
        incr failures
    } else {
        puts "ok: the $damage damage is caught ($expected)"
    }
}

if {$failures} { exit 1 }
puts "PASS: reset check test, $level"
