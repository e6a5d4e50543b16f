# The flat timing check must pass on the final views and fail on damaged copies of them:
# tclsh tests/checks/flat_timing_test.tcl
# TOP_NETLIST, SLICE_NETLIST, TOP_SPEF and SLICE_SPEF name other views, as for the check.
set work_dir build/checks2/tests/flat_timing
file delete -force $work_dir
file mkdir $work_dir

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# One session of the check, with views named by overrides; returns {failed output}
proc run_check {mode corner run_dir overrides} {
    set settings [list MODE=$mode CORNER=$corner WORK=$run_dir]
    foreach {name value} $overrides { lappend settings $name=$value }
    set failed [catch {exec env {*}$settings sta -no_init -exit checks/flat_timing/flat_timing.tcl 2>@1} output]
    set lines [lsearch -all -inline [split $output \n] "flat_timing *"]
    return [list $failed [join $lines \n]]
}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# A copy of the netlist that holds an instance, in which that instance becomes a hold delay
# cell; returns the setting that names the copy and its path, or nothing if no such instance
proc slow_instance {name master folder} {
    if {[regexp {^(u_slice\d+)/(.+)$} $name -> slice instance]} {
        set netlist [setting SLICE_NETLIST build/idt_slice/final/idt_slice.v]
        set variable SLICE_NETLIST
    } else {
        set instance $name
        set netlist [setting TOP_NETLIST build/idt_top/final/idt_top.v]
        set variable TOP_NETLIST
    }
    set text [read_file $netlist]
    foreach written [list $instance "\\$instance"] {
        set position [string first "$master $written (" $text]
        if {$position >= 0} {
            set damaged_file $folder/[file tail $netlist]
            file mkdir $folder
            write_file $damaged_file [string replace $text $position \
                [expr {$position + [string length $master] - 1}] HB4xp67_ASAP7_75t_R]
            return [list $variable $damaged_file]
        }
    }
    puts "FAIL: $netlist has no instance $instance of $master"
    return {}
}

set failures 0

# Undamaged views
foreach {mode corner} {func SS func FF} {
    lassign [run_check $mode $corner $work_dir/clean_${mode}_$corner {}] failed output($corner)
    if {$failed} {
        puts "FAIL: the check rejects the undamaged views in $mode at $corner\n$output($corner)"
        incr failures
    } else {
        puts "ok: the undamaged views pass in $mode at $corner"
    }
}

# Slow cell: the first buffer in the data part of the worst setup path that has one becomes
# a hold delay cell, which is several times slower.
set paths {}
set found ""
set data_path 0
foreach line [split [read_file $work_dir/clean_func_SS/paths_setup.txt] \n] {
    if {[string match Startpoint:* $line]} {
        set found ""
        set data_path 0
    }
    if {[regexp {/(CLK|clk) \(} $line]} { set data_path 1 }
    if {$data_path && $found eq "" && [regexp {^\s*[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/Y \((BUFx\w+_ASAP7_75t_\w+)\)} $line -> name cell]} {
        set found [list $name $cell]
    }
    if {[regexp {^\s*([-0-9.]+)\s+slack \(} $line -> slack] && $found ne ""} {
        lappend paths [list $slack {*}$found]
    }
}
lassign [lindex [lsort -real -index 0 $paths] 0] -> buffer master
if {$buffer eq ""} {
    puts "FAIL: the worst setup paths hold no buffer to slow down"
    incr failures
} else {
    set damage [slow_instance $buffer $master $work_dir/slow]
    if {![llength $damage]} {
        incr failures
    } else {
        set run_dir $work_dir/slow/run
        lassign [run_check func SS $run_dir $damage] failed damaged_output
        set clean_slack ""
        set damaged_slack ""
        regexp {setup worst slack (\S+) ps} $output(SS) -> clean_slack
        regexp {setup worst slack (\S+) ps} $damaged_output -> damaged_slack
        if {!$failed || ![string is double -strict $clean_slack] || ![string is double -strict $damaged_slack]
            || $damaged_slack > $clean_slack || ![file isfile $run_dir/paths_setup.txt]
            || [string first $buffer [read_file $run_dir/paths_setup.txt]] < 0} {
            puts "FAIL: the check does not catch $buffer slowed down\n$damaged_output"
            incr failures
        } else {
            puts "ok: $buffer slowed down is caught (worst setup slack $clean_slack ps undamaged, $damaged_slack ps damaged)"
        }
    }
}

# Late capture clock at SS: on the worst hold path, the last buffer of the capture clock that
# the launch clock does not share becomes a hold delay cell, so the capture edge comes later.
set launch {}
set capture {}
set section none
set candidate ""
foreach line [split [read_file $work_dir/clean_func_SS/paths_hold.txt] \n] {
    if {[string match Startpoint:* $line]} {
        if {$candidate ne ""} break
        set launch {}
        set capture {}
        set section launch
    }
    if {$section eq "launch" && [regexp {/(CLK|clk) \(} $line]} { set section data }
    if {[string match "*data arrival time*" $line]} { set section capture }
    if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/Y \((BUFx\w+_ASAP7_75t_\w+)\)} $line -> name cell]} {
        if {$section eq "launch"} { lappend launch $name }
        if {$section eq "capture" && $name ni $launch} { set capture [list $name $cell] }
    }
    if {$section eq "capture" && [string match "*data required time*" $line]} {
        set candidate $capture
        set section none
    }
}
lassign $candidate clock_buffer clock_master
if {$clock_buffer eq ""} {
    puts "FAIL: the worst hold path at SS has no capture clock buffer of its own to slow down"
    incr failures
} else {
    set damage [slow_instance $clock_buffer $clock_master $work_dir/late_clock]
    if {![llength $damage]} {
        incr failures
    } else {
        set run_dir $work_dir/late_clock/run
        lassign [run_check func SS $run_dir $damage] failed damaged_output
        set clean_slack ""
        set damaged_slack ""
        regexp {hold worst slack (\S+) ps} $output(SS) -> clean_slack
        regexp {hold worst slack (\S+) ps} $damaged_output -> damaged_slack
        if {!$failed || ![string is double -strict $clean_slack] || ![string is double -strict $damaged_slack]
            || $damaged_slack >= 0 || [string first "miss hold" $damaged_output] < 0} {
            puts "FAIL: the check does not catch hold at SS behind $clock_buffer slowed down\n$damaged_output"
            incr failures
        } else {
            puts "ok: $clock_buffer slowed down is caught at SS (worst hold slack $clean_slack ps undamaged, $damaged_slack ps damaged)"
        }
    }
}

# Parasitics of another netlist: the top's SPEF read into every slice
set top_spef [setting TOP_SPEF build/idt_top/6_final_FF.spef]
lassign [run_check func FF $work_dir/spef/run [list SLICE_SPEF $top_spef]] failed damaged_output
if {!$failed || [string first "have no parasitics" $damaged_output] < 0} {
    puts "FAIL: the check does not catch the top's SPEF read into the slices\n$damaged_output"
    incr failures
} else {
    puts "ok: the top's SPEF read into the slices is caught (have no parasitics)"
}

if {$failures} { exit 1 }
puts "PASS: flat timing check test"
