#!/usr/bin/env tclsh
# Fill study of one slice: fill at the first refused insert, kicks and stash use per key pattern

source [file join [file dirname [info script]] idt_model.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set target 1741
set insert_count 2112
set delete_count 1000
set fixed_requester 0x0300
set fixed_pasid 0x00001

# Options
set groups {}
set write_cases 0
foreach argument $argv {
    switch -- $argument {
        -write_cases {set write_cases 1}
        main - mixed - depth - kick - spread - bad {lappend groups $argument}
        default {
            puts stderr "usage: tclsh model/fill_study.tcl ?main? ?mixed? ?depth? ?kick? ?spread? ?bad? ?-write_cases?"
            exit 2
        }
    }
}
if {[llength $groups] == 0} {
    set groups {main mixed depth kick spread bad}
}

idt::load_params
set default_limit $idt::kick_limit_default

# Runs: name, group, pattern, seed or start, refill, stash depth, kick limit, case file
set depth_default 30
set runs {}
foreach seed {1 2 3 4} {
    lappend runs [list random_s$seed main random $seed 0 $depth_default $default_limit [expr {$seed == 1 ? "fill_random_s1" : ""}]]
}
foreach start {0x00000 0x00400 0x12345 0x7FF00} {
    set label [format %05x $start]
    lappend runs [list pasid_$label main pasid $start 0 $depth_default $default_limit fill_pasid_$label]
}
foreach start {0x0000 0x0123 0x8000 0xFF80} {
    set label [format %04x $start]
    set case [expr {$start in {0x0000 0xFF80} ? "fill_rid_$label" : ""}]
    lappend runs [list rid_$label main rid $start 0 $depth_default $default_limit $case]
}
lappend runs [list refill_random main random 5 1 $depth_default $default_limit fill_refill_random]
lappend runs [list refill_pasid main pasid 0x00400 1 $depth_default $default_limit fill_refill_pasid]

# Runs of requester IDs with a few PASIDs each, and strided runs. Shape:
# PASIDs per requester ID, requester-ID stride, PASID stride. Start: first
# requester ID and first PASID.
set mixed_runs {
    r256p8   {8 1 1}        {{0x0000 0x00000} {0x0000 0x00001} {0x1200 0x00401} {0xFF00 0xFFC01}}
    r128p16  {16 1 1}       {{0x0000 0x00000} {0x0000 0x00001} {0x4500 0x02C01}}
    d64p32   {32 8 1}       {{0x0000 0x00000} {0x3100 0x00401}}
    b8p256   {256 256 1}    {{0x0000 0x00000} {0x0800 0x00001}}
    pstep8   {0x100000 1 8} {{0x0300 0x00000} {0x0300 0x00001}}
    rstep16  {1 16 1}       {{0x0000 0x00001} {0x0301 0x00000}}
    rstep32  {1 32 1}       {{0x0000 0x00001} {0x0301 0x00000}}
}
set mixed_cases {r256p8_1200_00401 r128p16_0000_00001 d64p32_0000_00000}
foreach {shape_name shape starts} $mixed_runs {
    foreach start $starts {
        lassign $start requester pasid
        set label [format "%s_%04x_%05x" $shape_name $requester $pasid]
        foreach depth {16 30} {
            set case [expr {$label in $mixed_cases ? "fill_$label" : ""}]
            lappend runs [list ${label}_d$depth mixed [list grid {*}$shape] \
                [expr {($requester << 20) | $pasid}] 0 $depth $default_limit $case]
        }
    }
}

foreach depth {16 24} {
    foreach seed {1 2 3 4} {
        lappend runs [list random_s${seed}_d$depth depth random $seed 0 $depth $default_limit ""]
    }
}
foreach limit {8 16 32 64} {
    foreach seed {1 2 3 4} {
        lappend runs [list random_s${seed}_k$limit kick random $seed 0 $depth_default $limit ""]
    }
}
foreach limit [list 64 $default_limit] {
    foreach depth {16 30} {
        for {set seed 101} {$seed <= 200} {incr seed} {
            lappend runs [list random_s${seed}_d${depth}_k$limit spread random $seed 0 $depth $limit ""]
        }
    }
}
lappend runs [list bad_pasid_00400 bad pasid 0x00400 0 $depth_default $default_limit ""]

# Key sources

proc next_key {pattern value count} {
    global fixed_requester fixed_pasid used_keys
    switch -- [lindex $pattern 0] {
        random {
            while {1} {
                set key [idt::rng_bits keys 36]
                if {![info exists used_keys($key)]} {
                    set used_keys($key) 1
                    return $key
                }
            }
        }
        pasid {
            return [expr {($fixed_requester << 20) | (($value + $count) & 0xFFFFF)}]
        }
        rid {
            return [expr {((($value + $count) & 0xFFFF) << 20) | $fixed_pasid}]
        }
        grid {
            # The PASID moves on by one each time the requester IDs wrap, so
            # a run of 2,048 requester IDs in steps of 32 can go on without repeats
            lassign $pattern kind per requester_stride pasid_stride
            set requester [expr {($value >> 20) + $count / $per * $requester_stride}]
            set pasid [expr {($value & 0xFFFFF) + $count % $per * $pasid_stride + ($requester >> 16)}]
            return [expr {(($requester & 0xFFFF) << 20) | ($pasid & 0xFFFFF)}]
        }
    }
}

# Inserts from a key source, starting with a retried key if one is given.
# A refused insert changes nothing, so with run_out set every later insert
# of a new key must be refused as well.
proc fill {spec first_count retry run_out} {
    global target insert_count live lines
    lassign $spec name group pattern value refill depth limit
    set count $first_count
    set kicks {}
    set parked 0
    set parked_at_target 0
    set worst_ops 0
    set stash_at_target -
    set refused_key {}
    for {set step 0} {$step < $insert_count} {incr step} {
        if {$retry ne ""} {
            lassign $retry key translation
            set retry {}
        } else {
            set key [next_key $pattern $value $count]
            set translation [idt::rng_bits translations 26]
            incr count
        }
        set outcome [idt::insert study $key [expr {$translation & 0xFFFFF}] [expr {$translation >> 20}]]
        lappend lines [format "1 %09X %07X" $key $translation]
        set worst_ops [expr {max($worst_ops, [dict get $outcome ops])}]
        set result [dict get $outcome result]

        if {$refused_key ne ""} {
            if {$result ne "REFUSED"} {
                error "$name: insert after the first refusal gave $result"
            }
            continue
        }
        if {$result eq "REFUSED"} {
            set refused_key [list $key $translation]
            set entries [idt::live_count study]
            set line [llength $lines]
            if {!$run_out} {
                break
            }
            continue
        }
        if {$result ni {INSERTED PARKED}} {
            error "$name: insert of a new key gave $result"
        }

        if {$result eq "PARKED"} {
            incr parked
        }
        if {[dict size $live] < $target} {
            lappend kicks [dict get $outcome kicks]
        }
        dict set live $key $translation
        if {[dict size $live] == $target && $stash_at_target eq "-"} {
            set stash_at_target [idt::parked_count study]
            set parked_at_target $parked
        }
    }
    if {$refused_key eq ""} {
        error "$name: no refusal after $insert_count inserts"
    }
    dict create entries $entries line $line kicks $kicks \
        parked_at_target $parked_at_target worst_ops $worst_ops \
        stash_at_target $stash_at_target refused $refused_key next_count $count
}

# Every live key must hit with its own translation
proc verify {name} {
    global live
    dict for {key translation} $live {
        set expected [list hit [expr {$translation & 0xFFFFF}] [expr {$translation >> 20}]]
        set answer [idt::lookup study $key]
        if {$answer ne $expected} {
            error "$name: key [format %09X $key] gives {$answer}, expected {$expected}"
        }
    }
    if {[dict size $live] != [idt::live_count study]} {
        error "$name: [dict size $live] keys live, slice holds [idt::live_count study]"
    }
}

proc run {spec} {
    global live lines used_keys delete_count
    lassign $spec name group pattern value refill depth limit
    array unset used_keys
    set live [dict create]
    set lines {}
    idt::rng_seed keys $value
    idt::rng_seed translations [expr {$value + 0x5EED}]
    idt::slice_create study -stash_depth $depth -kick_limit $limit -check [expr {$group ne "spread"}]

    set first [fill $spec 0 {} [expr {!$refill && $group ne "spread"}]]
    verify $name
    set summary [dict create first $first]
    if {!$refill} {
        return $summary
    }

    # Delete table-resident keys in random order
    idt::rng_seed shuffle [expr {$value + 0xDE1}]
    set keys [dict keys $live]
    for {set index [expr {[llength $keys] - 1}]} {$index > 0} {incr index -1} {
        set other [idt::rng_below shuffle [expr {$index + 1}]]
        set swap [lindex $keys $index]
        lset keys $index [lindex $keys $other]
        lset keys $other $swap
    }
    set deleted 0
    foreach key $keys {
        if {$deleted == $delete_count} {
            break
        }
        if {[lindex [idt::locate study $key] 0 0] ne "table"} {
            continue
        }
        set outcome [idt::delete study $key]
        if {[dict get $outcome result] ne "DELETED"} {
            error "$name: delete of a live key gave [dict get $outcome result]"
        }
        lappend lines [format "2 %09X 0000000" $key]
        dict unset live $key
        incr deleted
    }
    verify $name
    dict set summary after_delete [idt::live_count study]

    set second [fill $spec [dict get $first next_count] [dict get $first refused] 1]
    verify $name
    dict set summary second $second
    return $summary
}

# Statistics

proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
    lindex $sorted [expr {max($index, 0)}]
}

proc mean {values} {
    expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

proc row {name depth limit phase} {
    set entries [dict get $phase entries]
    set kicks [dict get $phase kicks]
    format "%-22s %5d %5d %7d %6.1f %6.2f %4d %4d %6d %6s %5d" $name $depth $limit $entries \
        [expr {100.0 * $entries / 2048}] [mean $kicks] [percentile $kicks 0.99] \
        [tcl::mathfunc::max {*}$kicks] [dict get $phase parked_at_target] \
        [dict get $phase stash_at_target] [dict get $phase worst_ops]
}

set rule "====================== ===== ===== ======= ====== ====== ==== ==== ====== ====== ====="
set heading [format "%-22s %5s %5s %7s %6s %6s %4s %4s %6s %6s %5s" run stash limit entries fill% kicks p99 max parked stash ops]

# Bad case: bank bit of h0 blind to PASID bits 10:0
proc bad_hashes {} {
    set rows0 [lindex $idt::rows 0]
    set rows1 [lindex $idt::rows 1]
    lset rows0 8 [expr {[lindex $rows0 8] & ~0x7FF}]
    list $rows0 $rows1
}

set failures {}
set spread [dict create]
set start_time [clock milliseconds]
set tables [dict create]
foreach spec $runs {
    lassign $spec name group pattern value refill depth limit case
    if {$group ni $groups} {
        continue
    }
    set run_start [clock milliseconds]

    if {$group eq "bad"} {
        set matrices [bad_hashes]
        set full [idt::gf2_rank [idt::columns [lindex $matrices 0] [idt::bit_range 0 35]]]
        set low [idt::gf2_rank [idt::columns [lindex $matrices 0] [idt::bit_range 0 8]]]
        puts [format "bad h0 row 8 = 36'h%09X, rank %d over all 36 columns, %d over PASID bits 8:0" \
            [lindex $matrices 0 8] $full $low]
        set faults [idt::hash_faults {*}$matrices]
        puts "rank rule on the bad pair: [llength $faults] faults, [lindex $faults 0] first"
        idt::set_hashes {*}$matrices 0
    }

    set status [catch {run $spec} summary]
    if {$group eq "bad"} {
        idt::load_params
    }
    if {$status} {
        puts "$name: FAIL $summary"
        lappend failures $name
        continue
    }

    set phases [list first]
    if {$refill} {
        lappend phases second
    }
    foreach phase $phases {
        set stats [dict get $summary $phase]
        set label [expr {$phase eq "second" ? "$name refill" : $name}]
        set entries [dict get $stats entries]
        if {$group eq "spread"} {
            dict lappend spread "$depth $limit" $entries
        } else {
            dict lappend tables $group [row $label $depth $limit $stats]
        }
        set required [expr {$group in {main mixed depth} || ($group in {kick spread} && $limit >= $default_limit)}]
        if {$group eq "bad"} {
            if {$entries >= $target} {
                puts "$name: FAIL, the bad pair reached $entries entries"
                lappend failures $name
            } else {
                puts "$name: refused at $entries entries, as the rank rule predicts"
            }
        } elseif {$required && $entries < $target} {
            puts "$name: FAIL, refused at $entries entries"
            lappend failures $label
        }
    }
    if {$refill} {
        puts "$name: [dict get $summary first entries] at the first refusal, [dict get $summary after_delete] after the deletes, [dict get $summary second entries] at the second"
    }
    if {$group ne "spread"} {
        puts [format "%s done in %.1f s" $name [expr {([clock milliseconds] - $run_start) / 1000.0}]]
    }

    # Case files for the benches
    if {$write_cases && $case ne ""} {
        set channel [open [file join $root tests cases $case.hex] w]
        puts $channel [join $lines \n]
        close $channel
        set record [format "%-28s %5d %5d %5d %7d" $case.hex $depth $limit \
            [dict get $summary first line] [dict get $summary first entries]]
        if {$refill} {
            append record [format " %7d %5d %7d" [dict get $summary after_delete] \
                [dict get $summary second line] \
                [dict get $summary second entries]]
        }
        lappend expected_lines $record
    }
}

# Tables
foreach group $groups {
    if {![dict exists $tables $group]} {
        continue
    }
    puts ""
    puts $rule
    puts $heading
    puts $rule
    foreach line [dict get $tables $group] {
        puts $line
    }
    puts $rule
}

if {[dict size $spread]} {
    puts ""
    puts "===== ===== ===== ======= ======= ======="
    puts "stash limit seeds minimum median maximum"
    puts "===== ===== ===== ======= ======= ======="
    dict for {setting values} $spread {
        lassign $setting depth limit
        set sorted [lsort -integer $values]
        puts [format "%5d %5d %5d %7d %7d %7d" $depth $limit [llength $sorted] [lindex $sorted 0] \
            [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
    }
    puts "===== ===== ===== ======= ======= ======="
}

if {$write_cases && [info exists expected_lines]} {
    set channel [open [file join $root tests cases fill_expected.txt] w]
    puts $channel "# file stash kick_limit refusal_line entries \[entries_after_deletes second_refusal_line second_entries\]"
    puts $channel [join $expected_lines \n]
    close $channel
}

puts ""
puts [format "total run time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
if {[llength $failures]} {
    puts "FAIL: [join $failures {, }]"
    exit 1
}
puts "PASS: every required run holds at least $target entries before its first refusal"
