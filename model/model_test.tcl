#!/usr/bin/env tclsh
# Directed tests of the reference model

source [file join [file dirname [info script]] idt_model.tcl]
idt::load_params

set failures 0
proc expect {label actual expected} {
    global failures
    if {$actual ne $expected} {
        puts "FAIL $label: got {$actual}, expected {$expected}"
        incr failures
    } else {
        puts "ok   $label"
    }
}

proc result {outcome} {
    dict get $outcome result
}

# Keys that share both buckets with a base key differ from it by a vector in
# the kernel of the stacked 18x36 matrix.
proc kernel_vectors {} {
    set stacked [concat {*}$idt::rows]
    set basis {}
    set kernel {}
    foreach bit [idt::bit_range 0 35] {
        set vector [lindex [idt::columns $stacked [list $bit]] 0]
        set combination [expr {1 << $bit}]
        foreach pivot $basis {
            lassign $pivot pivot_vector pivot_combination
            if {min($vector, $vector ^ $pivot_vector) != $vector} {
                set vector [expr {$vector ^ $pivot_vector}]
                set combination [expr {$combination ^ $pivot_combination}]
            }
        }
        if {$vector == 0} {
            lappend kernel $combination
        } else {
            lappend basis [list $vector $combination]
            set basis [lsort -integer -decreasing -index 0 $basis]
        }
    }
    return $kernel
}

set kernel [kernel_vectors]
expect "kernel dimension" [llength $kernel] 18

set base 0x300012345
set twins {}
for {set index 0} {$index < 40} {incr index} {
    set key $base
    for {set bit 0} {$bit < 6} {incr bit} {
        if {($index >> $bit) & 1} {
            set key [expr {$key ^ [lindex $kernel $bit]}]
        }
    }
    lappend twins $key
}
foreach key $twins {
    if {[idt::hash 0 $key] != [idt::hash 0 $base] || [idt::hash 1 $key] != [idt::hash 1 $base]} {
        expect "twin [format %09X $key] shares both buckets" 0 1
    }
}

# Hit, miss and update
idt::slice_create a -check 1 -trace 1
set key [lindex $twins 0]
expect "insert into empty slice" [result [idt::insert a $key 0x12345 7]] INSERTED
expect "lookup hit" [idt::lookup a $key] {hit 74565 7}
expect "lookup of another key" [idt::lookup a [lindex $twins 1]] miss
expect "insert of a present key" [result [idt::insert a $key 0x00042 9]] UPDATED
expect "lookup after update" [idt::lookup a $key] {hit 66 9}
expect "live entries after update" [idt::live_count a] 1
expect "delete of an absent key" [result [idt::delete a [lindex $twins 1]]] NOT_FOUND

# Four twins fill both buckets, the fifth kicks
foreach twin [lrange $twins 1 3] {
    idt::insert a $twin 1 1
}
set a_trace_start [llength $idt::slice_a(trace_log)]
set lfsr_before $idt::slice_a(lfsr)
set outcome [idt::insert a [lindex $twins 4] 5 5]
expect "fifth twin parks at the kick limit" [list [result $outcome] [dict get $outcome kicks]] [list PARKED $idt::kick_limit_default]
set state $lfsr_before
for {set step 0} {$step < $idt::kick_limit_default} {incr step} {
    set state [idt::lfsr_next $state]
}
expect "LFSR advances once per kick" $idt::slice_a(lfsr) $state
expect "operations at the kick limit" [dict get $outcome ops] [expr {4 * $idt::kick_limit_default + 3}]
foreach twin [lrange $twins 0 4] {
    if {[lindex [idt::lookup a $twin] 0] ne "hit"} {
        expect "twin [format %09X $twin] visible after the kicks" [idt::lookup a $twin] hit
    }
}
set first_ops {}
foreach operation [lrange $idt::slice_a(trace_log) $a_trace_start [expr {$a_trace_start + 8}]] {
    lappend first_ops [lindex $operation 0]
}
expect "operation order of the first kick" $first_ops {probe stash_write read stash_write write stash_clear read stash_write write}

# A parked key is updated in its stash slot
set parked_index [lsearch -exact -not [lmap index [idt::bit_range 0 23] {set idt::slice_a(s,$index)}] 0]
set parked_twin [idt::entry_key $idt::slice_a(s,$parked_index)]
expect "the parked key is a twin" [expr {$parked_twin in $twins}] 1
expect "update of a parked key" [result [idt::insert a $parked_twin 0x777 3]] UPDATED
expect "parked key stays in the stash" [lindex [idt::locate a $parked_twin] 0] [list stash $parked_index]
expect "lookup of the parked key" [idt::lookup a $parked_twin] {hit 1911 3}

# A delete drains the parked entry into the freed slot
set resident {}
foreach twin [lrange $twins 0 4] {
    if {[lindex [idt::locate a $twin] 0 0] eq "table"} {
        set resident $twin
        break
    }
}
expect "delete of a table-resident key" [result [idt::delete a $resident]] DELETED
expect "stash empty after the drain" $idt::slice_a(stash_count) 0
expect "drained key moved to the table" [lindex [idt::locate a $parked_twin] 0 0] table
expect "live entries after delete and drain" [idt::live_count a] 4

# Parity injection in a way
idt::slice_create b -check 1
set key [lindex $twins 10]
expect "insert with bad parity" [result [idt::insert b $key 0x11 1 1]] INSERTED
expect "lookup of the bad entry" [idt::lookup b $key] perr
expect "delete of the bad entry" [result [idt::delete b $key]] DELETED
expect "lookup after delete" [idt::lookup b $key] miss
idt::insert b $key 0x11 1 1
expect "good insert over the bad copy" [result [idt::insert b $key 0x22 2]] UPDATED
expect "lookup after the good insert" [idt::lookup b $key] {hit 34 2}
expect "one copy after the good insert" [llength [idt::locate b $key]] 1

# A failing copy wins over a good one
set good_key [lindex $twins 11]
idt::insert b $good_key 0x33 3
set copy [idt::make_entry $good_key 0x33 3]
set idt::slice_b(s,5) [expr {$copy ^ (1 << 63)}]
expect "good table copy and bad stash copy" [idt::lookup b $good_key] perr
set idt::slice_b(s,5) 0

# A slot that fails parity is free, and overwriting it is logged
idt::slice_create c -check 1
set bad_key [lindex $twins 20]
idt::insert c $bad_key 0x44 4 1
foreach twin [lrange $twins 21 23] {
    idt::insert c $twin 1 1
}
set outcome [idt::insert c [lindex $twins 24] 1 1]
expect "insert over a failing slot" [list [result $outcome] [dict get $outcome kicks]] {INSERTED 0}
expect "overwritten bad key is a plain miss" [idt::lookup c $bad_key] miss
expect "sticky error set" $idt::slice_c(error_sticky) 1
expect "logged location" $idt::slice_c(error_location) [idt::location_name table [idt::table_index 0 [idt::hash 0 $base] 0]]

# Stash full: the last slot parks without a kick, then inserts are refused
idt::slice_create d -check 1 -kick_limit 4
set depth $idt::slice_d(depth)
foreach twin [lrange $twins 0 3] {
    idt::insert d $twin 1 1
}
set outcomes {}
foreach twin [lrange $twins 4 [expr {3 + $depth}]] {
    set outcome [idt::insert d $twin 1 1]
    lappend outcomes [list [result $outcome] [dict get $outcome kicks]]
}
expect "first parked insert kicks to the limit" [lindex $outcomes 0] {PARKED 4}
expect "last stash slot parks without a kick" [lindex $outcomes end] {PARKED 0}
expect "stash full" $idt::slice_d(stash_count) $depth
set before [array get idt::slice_d]
set outcome [idt::insert d [lindex $twins [expr {4 + $depth}]] 1 1]
expect "insert with the stash full" [result $outcome] REFUSED
expect "refused insert runs the drain" [dict get $outcome ops] [expr {1 + 2 * $depth}]
set after [array get idt::slice_d]
foreach field {ops macro_ops} {
    dict unset before $field
    dict unset after $field
}
expect "refused insert changes nothing" [lsort -stride 2 $after] [lsort -stride 2 $before]

# An injected entry that kicks can be overwritten by its own victim, because
# its failing slot counts as free when the victim comes back to that bucket
idt::slice_create e -check 1 -kick_limit 4
foreach twin [lrange $twins 0 3] {
    idt::insert e $twin 1 1
}
set outcome [idt::insert e [lindex $twins 4] 9 9 1]
expect "injected entry into full buckets kicks" [list [result $outcome] [expr {[dict get $outcome kicks] > 0}]] {INSERTED 1}
expect "injected entry lost to its victim" [idt::lookup e [lindex $twins 4]] miss
expect "loss logged" $idt::slice_e(error_sticky) 1

# A parked entry that fails parity is not drained
idt::slice_create f -check 1 -kick_limit 0
foreach twin [lrange $twins 0 3] {
    idt::insert f $twin 1 1
}
expect "injected entry parks at limit 0" [result [idt::insert f [lindex $twins 4] 9 9 1]] PARKED
expect "delete of a resident twin" [result [idt::delete f [lindex $twins 0]]] DELETED
expect "bad parked entry stays in the stash" [lindex [idt::locate f [lindex $twins 4]] 0 0] stash
expect "bad parked entry reports perr" [idt::lookup f [lindex $twins 4]] perr

# Rank rule
set rows0 [lindex $idt::rows 0]
lset rows0 8 [expr {[lindex $rows0 8] & ~0x1FF}]
expect "matrix blind to PASID bits 8:0 is refused" [catch {idt::set_hashes $rows0 [lindex $idt::rows 1]}] 1
set rows1 [lindex $idt::rows 1]
lset rows1 3 [expr {[lindex $rows1 3] & ~(0x1FF << 20)}]
expect "matrix blind to requester-ID bits 8:0 is refused" [catch {idt::set_hashes [lindex $idt::rows 0] $rows1}] 1

# Runs of both fields, and a pair that passes on single fields only
set single_rows0 {0x4AD914839 0xC9B1FFC4D 0x1822D10B8 0xBBDF00837 0x06FCA22B9 0x5598F37CB 0xA1B8C01EA 0xA6D145F5F 0x8F818827D}
set single_rows1 {0x74E64F13D 0xCD4FF5DB0 0xE61448928 0x002161506 0x8D432F3BA 0xBB3906D14 0x3EFC58C09 0x742E65B31 0xE413D28DF}
set wanted {}
for {set width 0} {$width <= 11} {incr width} {
    lappend wanted [concat [idt::bit_range 0 [expr {10 - $width}]] [idt::bit_range 20 [expr {19 + $width}]]]
}
lappend wanted [concat [idt::bit_range 0 4] [idt::bit_range 23 28]] [concat [idt::bit_range 0 7] [idt::bit_range 28 30]]
lappend wanted [idt::bit_range 3 13] [idt::bit_range 24 34] [idt::bit_range 25 35]
set covered [lmap set [idt::run_sets] {lindex $set 1}]
set missing 0
foreach bits $wanted {
    if {[lsort -integer $bits] ni $covered} {
        incr missing
    }
}
expect "run sets cover the switch patterns" $missing 0

set single_faults [idt::hash_faults $single_rows0 $single_rows1]
expect "single-field pair fails on 256 requester IDs of 8 PASIDs" \
    [expr {"h1 has rank 8 on requester-ID bits 7:0 with PASID bits 2:0" in $single_faults}] 1
expect "single-field pair is refused" [catch {idt::set_hashes $single_rows0 $single_rows1}] 1
expect "loaded matrices meet the rank rule" [idt::hash_faults {*}$idt::rows] {}

# Buckets of way 1 that 256 requester IDs of 8 PASIDs reach
proc way1_buckets {} {
    set buckets {}
    for {set count 0} {$count < 2048} {incr count} {
        dict set buckets [idt::hash_direct 1 [expr {(($count >> 3) << 20) | ($count & 7)}]] 1
    }
    dict size $buckets
}
expect "way 1 buckets of 256x8, loaded matrices" [way1_buckets] 512
set new_rows $idt::rows
idt::set_hashes $single_rows0 $single_rows1 0
expect "way 1 buckets of 256x8, single-field pair" [way1_buckets] 256
idt::set_hashes {*}$new_rows

# Hash vectors
set channel [open [file join [file dirname [info script]] .. tests cases hash_vectors.hex] r]
set mismatches 0
set count 0
while {[gets $channel line] >= 0} {
    lassign $line key h0 h1
    incr count
    if {[idt::hash_direct 0 0x$key] != "0x$h0" || [idt::hash_direct 1 0x$key] != "0x$h1"} {
        incr mismatches
    }
}
close $channel
expect "hash vectors checked ($count)" $mismatches 0

puts ""
if {$failures} {
    puts "FAIL: $failures checks"
    exit 1
}
puts "PASS"
