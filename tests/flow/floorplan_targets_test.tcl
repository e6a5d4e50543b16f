# The floorplan check must pass on the placed slice and fail on damaged copies of it:
# tclsh tests/flow/floorplan_targets_test.tcl build/idt_slice/3_gpl.odb
set source_db [lindex $argv 0]
set work_dir build/idt_slice/tests
file mkdir $work_dir

proc run_check {db} {
    set ::env(DESIGN) idt_slice
    set ::env(CHECK_DB) $db
    set failed [catch {exec openroad -exit -no_init flow/check/floorplan_targets.tcl 2>@1} output]
    return [list $failed $output]
}

set failures 0
lassign [run_check $source_db] failed output
if {$failed} {
    puts "FAIL: the check rejects the undamaged database\n[lrange [split $output \n] end-10 end]"
    incr failures
}

# Each damage and a line that the check must print for it
set cases {
    macro {u_ram_w0_b0_s0.u_macro is R0, not FN}
    pin {pin out_valid is on north, not on the south edge}
}
foreach {damage expected} $cases {
    set damaged_db $work_dir/damaged_$damage.odb
    set ::env(SOURCE_DB) $source_db
    set ::env(DAMAGE) $damage
    set ::env(DAMAGED_DB) $damaged_db
    exec openroad -exit -no_init tests/flow/damage_floorplan.tcl > $work_dir/damage_$damage.log 2>@1
    lassign [run_check $damaged_db] failed output
    if {!$failed || [string first $expected $output] < 0} {
        puts "FAIL: the check does not catch the $damage damage"
        incr failures
    } else {
        puts "ok: the $damage damage is caught ($expected)"
    }
}

if {$failures} { exit 1 }
puts "PASS: floorplan check test"
