# Kangaroo-IDT reference model: one slice's tables and the maintenance engine

package require Tcl 8.6
package provide idt_model 1.0

namespace eval ::idt {
    variable params_file [file normalize [file join [file dirname [info script]] .. rtl idt_hash_matrices.vh]]
    variable rows {}
    variable hash_tables {}
    variable lfsr_seed 0
    variable lfsr_taps 0
    variable kick_limit_default 0
    variable key_mask 0xFFFFFFFFF
    variable pasid_bits {0 1 2 3 4 5 6 7 8}
    variable requester_bits {20 21 22 23 24 25 26 27 28}
    variable requester_strides {1 2 4 8 16 32 256}
    variable pasid_strides {1 2 4 8}
    variable run_set_list {}
}

# Random numbers (splitmix64)

proc ::idt::rng_seed {stream seed} {
    upvar #0 ::idt::rng_$stream state
    set state [expr {$seed & 0xFFFFFFFFFFFFFFFF}]
}

proc ::idt::rng_next {stream} {
    upvar #0 ::idt::rng_$stream state
    set state [expr {($state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
    set value [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
    set value [expr {(($value ^ ($value >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
    return [expr {$value ^ ($value >> 31)}]
}

proc ::idt::rng_bits {stream width} {
    expr {[rng_next $stream] & ((1 << $width) - 1)}
}

proc ::idt::rng_below {stream limit} {
    expr {[rng_next $stream] % $limit}
}

# GF(2) rank

proc ::idt::gf2_rank {vectors} {
    set basis {}
    foreach vector $vectors {
        foreach pivot $basis {
            if {($vector ^ $pivot) < $vector} {
                set vector [expr {$vector ^ $pivot}]
            }
        }
        if {$vector != 0} {
            lappend basis $vector
            set basis [lsort -integer -decreasing $basis]
        }
    }
    return [llength $basis]
}

proc ::idt::columns {rows bits} {
    set result {}
    foreach bit $bits {
        set column 0
        set row_number 0
        foreach row $rows {
            set column [expr {$column | ((($row >> $bit) & 1) << $row_number)}]
            incr row_number
        }
        lappend result $column
    }
    return $result
}

proc ::idt::bit_range {low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits $bit
    }
    return $bits
}

# Rank rule

proc ::idt::field_label {field bits} {
    if {[llength $bits] == 1} {
        return "$field bit $bits"
    }
    format "%s bits %d:%d" $field [lindex $bits end] [lindex $bits 0]
}

# Runs of 2,048 keys that a switch meets: requester IDs at one stride times
# PASIDs at another, 11 bits of the two fields in all. Each is a list of the
# label and the key bits.
proc ::idt::run_sets {} {
    variable requester_strides
    variable pasid_strides
    variable run_set_list
    if {[llength $run_set_list]} {
        return $run_set_list
    }
    set sets [dict create]
    foreach requester_stride $requester_strides {
        set requester_low [expr {int(log($requester_stride) / log(2) + 0.5)}]
        foreach pasid_stride $pasid_strides {
            set pasid_low [expr {int(log($pasid_stride) / log(2) + 0.5)}]
            for {set width 0} {$width <= 11} {incr width} {
                set requester_high [expr {$requester_low + $width - 1}]
                set pasid_high [expr {$pasid_low + 10 - $width}]
                if {$requester_high > 15 || $pasid_high > 19} {
                    continue
                }
                set requester [bit_range $requester_low $requester_high]
                set pasid [bit_range $pasid_low $pasid_high]
                set bits [concat $pasid [lmap bit $requester {expr {$bit + 20}}]]
                set labels {}
                foreach field {requester-ID PASID} field_bits [list $requester $pasid] {
                    if {[llength $field_bits]} {
                        lappend labels [field_label $field $field_bits]
                    }
                }
                dict set sets $bits [join $labels " with "]
            }
        }
    }
    dict for {bits label} $sets {
        lappend run_set_list [list $label $bits]
    }
    return $run_set_list
}

proc ::idt::hash_faults {rows0 rows1} {
    variable pasid_bits
    variable requester_bits
    set faults {}
    foreach name {h0 h1} rows [list $rows0 $rows1] {
        if {[llength $rows] != 9} {
            lappend faults "$name has [llength $rows] rows, not 9"
            continue
        }
        foreach field {PASID "requester ID"} bits [list $pasid_bits $requester_bits] {
            set rank [gf2_rank [columns $rows $bits]]
            if {$rank != 9} {
                lappend faults "$name has rank $rank on $field bits 8:0"
            }
        }
        set key_columns [columns $rows [bit_range 0 35]]
        foreach set [run_sets] {
            lassign $set label bits
            set rank [gf2_rank [lmap bit $bits {lindex $key_columns $bit}]]
            if {$rank != 9} {
                lappend faults "$name has rank $rank on $label"
            }
        }
    }
    return $faults
}

# Hashes

proc ::idt::set_hashes {rows0 rows1 {checked 1}} {
    variable rows
    variable hash_tables

    if {$checked} {
        set faults [hash_faults $rows0 $rows1]
        if {[llength $faults]} {
            error "hash matrices break the rank rule: [join $faults {, }]"
        }
    }
    set rows [list $rows0 $rows1]

    # XOR of the columns for each 9-bit slice of the key
    set hash_tables {}
    foreach matrix $rows {
        set key_columns [columns $matrix [bit_range 0 35]]
        set chunks {}
        for {set chunk 0} {$chunk < 4} {incr chunk} {
            set table [list 0]
            for {set value 1} {$value < 512} {incr value} {
                set bit 0
                while {!(($value >> $bit) & 1)} {
                    incr bit
                }
                set rest [expr {$value & ($value - 1)}]
                lappend table [expr {[lindex $table $rest] ^ [lindex $key_columns [expr {$chunk * 9 + $bit}]]}]
            }
            lappend chunks $table
        }
        lappend hash_tables $chunks
    }
}

proc ::idt::hash {way key} {
    variable hash_tables
    lassign [lindex $hash_tables $way] t0 t1 t2 t3
    expr {[lindex $t0 [expr {$key & 511}]] ^ [lindex $t1 [expr {($key >> 9) & 511}]] ^ [lindex $t2 [expr {($key >> 18) & 511}]] ^ [lindex $t3 [expr {($key >> 27) & 511}]]}
}

# Bit by bit, as the RTL computes it
proc ::idt::hash_direct {way key} {
    variable rows
    set bucket 0
    set row_number 0
    foreach row [lindex $rows $way] {
        set bucket [expr {$bucket | ([parity [expr {$key & $row}]] << $row_number)}]
        incr row_number
    }
    return $bucket
}

# LFSR

proc ::idt::lfsr_next {state} {
    variable lfsr_taps
    if {$state & 1} {
        return [expr {($state >> 1) ^ $lfsr_taps}]
    }
    return [expr {$state >> 1}]
}

proc ::idt::lfsr_period {seed} {
    set state [lfsr_next $seed]
    set period 1
    while {$state != $seed && $period <= 65536} {
        set state [lfsr_next $state]
        incr period
    }
    return $period
}

# Parameters from the generated header

proc ::idt::load_params {{path ""}} {
    variable params_file
    variable lfsr_seed
    variable lfsr_taps
    variable kick_limit_default

    if {$path eq ""} {
        set path $params_file
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel

    set values [dict create]
    foreach {match name base digits} [regexp -all -inline {localparam\s+\[\d+:0\]\s+(IDT_\w+)\s*=\s*\d+'([hd])([0-9A-Fa-f_]+)\s*;} $text] {
        set digits [string map {_ {}} $digits]
        if {$base eq "h"} {
            dict set values $name [expr {"0x$digits" + 0}]
        } else {
            dict set values $name [scan $digits %d]
        }
    }

    set matrices {}
    foreach way {0 1} {
        set matrix {}
        for {set row 0} {$row < 9} {incr row} {
            set name IDT_H${way}_ROW$row
            if {![dict exists $values $name]} {
                error "$path has no $name"
            }
            lappend matrix [dict get $values $name]
        }
        lappend matrices $matrix
    }
    foreach name {IDT_LFSR_SEED IDT_LFSR_TAPS IDT_KICK_LIMIT_DEFAULT} {
        if {![dict exists $values $name]} {
            error "$path has no $name"
        }
    }

    set_hashes {*}$matrices
    set lfsr_seed [dict get $values IDT_LFSR_SEED]
    set lfsr_taps [dict get $values IDT_LFSR_TAPS]
    set kick_limit_default [dict get $values IDT_KICK_LIMIT_DEFAULT]
    if {[lfsr_period $lfsr_seed] != 65535} {
        error "LFSR taps [format %04X $lfsr_taps] are not maximal length"
    }
}

# Entries

proc ::idt::parity {value} {
    set value [expr {$value ^ ($value >> 32)}]
    set value [expr {$value ^ ($value >> 16)}]
    set value [expr {$value ^ ($value >> 8)}]
    set value [expr {$value ^ ($value >> 4)}]
    expr {(0x6996 >> ($value & 15)) & 1}
}

proc ::idt::make_entry {key pasid remap} {
    set body [expr {($key & 0xFFFFFFFFF) | (1 << 36) | (($pasid & 0xFFFFF) << 37) | (($remap & 0x3F) << 57)}]
    expr {$body | ([parity $body] << 63)}
}

proc ::idt::entry_key {entry} {
    expr {$entry & 0xFFFFFFFFF}
}

proc ::idt::entry_valid {entry} {
    expr {($entry >> 36) & 1}
}

proc ::idt::entry_translation {entry} {
    expr {($entry >> 37) & 0x3FFFFFF}
}

proc ::idt::table_index {way bucket slot} {
    expr {($way << 10) | ($bucket << 1) | $slot}
}

proc ::idt::location_name {place index} {
    if {$place eq "stash"} {
        return "stash $index"
    }
    return "way [expr {$index >> 10}] bucket [expr {($index >> 1) & 511}] slot [expr {$index & 1}]"
}

# Slice state

proc ::idt::slice_create {name args} {
    variable kick_limit_default
    variable lfsr_seed
    upvar #0 ::idt::slice_$name slice
    array unset slice

    set slice(depth) 30
    set slice(kick_limit) $kick_limit_default
    set slice(check) 0
    set slice(trace) 0
    foreach {option value} $args {
        switch -- $option {
            -stash_depth {set slice(depth) $value}
            -kick_limit {set slice(kick_limit) $value}
            -check {set slice(check) $value}
            -trace {set slice(trace) $value}
            default {error "unknown option $option"}
        }
    }
    if {$slice(depth) < 16 || $slice(depth) > 30} {
        error "stash depth $slice(depth) is outside 16 to 30"
    }
    if {$slice(kick_limit) < 0 || $slice(kick_limit) > 255} {
        error "kick limit $slice(kick_limit) does not fit the 8-bit register"
    }

    for {set index 0} {$index < 2048} {incr index} {
        set slice(t,$index) 0
    }
    for {set index 0} {$index < $slice(depth)} {incr index} {
        set slice(s,$index) 0
    }
    set slice(table_count) 0
    set slice(stash_count) 0
    set slice(lfsr) $lfsr_seed
    set slice(error_sticky) 0
    set slice(error_location) {}
    set slice(error_count) 0
    set slice(ops) 0
    set slice(macro_ops) 0
    set slice(watch) {}
    set slice(trace_log) {}
}

proc ::idt::live_count {name} {
    upvar #0 ::idt::slice_$name slice
    expr {$slice(table_count) + $slice(stash_count)}
}

# Lookup, as the slice pipeline answers it

proc ::idt::lookup {name key} {
    upvar #0 ::idt::slice_$name slice
    set found {}
    set failed 0
    set entries {}
    foreach way {0 1} {
        set bucket [hash $way $key]
        lappend entries $slice(t,[table_index $way $bucket 0]) $slice(t,[table_index $way $bucket 1])
    }
    for {set index 0} {$index < $slice(depth)} {incr index} {
        lappend entries $slice(s,$index)
    }
    foreach entry $entries {
        if {[entry_valid $entry] && [entry_key $entry] == $key} {
            if {[parity $entry]} {
                set failed 1
            } elseif {$found eq ""} {
                set found $entry
            }
        }
    }

    # A failing copy wins over a good one
    if {$failed} {
        return perr
    }
    if {$found eq ""} {
        return miss
    }
    return [list hit [expr {($found >> 37) & 0xFFFFF}] [expr {($found >> 57) & 0x3F}]]
}

# Every location of a key, without an update-port operation
proc ::idt::locate {name key} {
    upvar #0 ::idt::slice_$name slice
    set places {}
    foreach way {0 1} {
        set bucket [hash $way $key]
        foreach slot {0 1} {
            set index [table_index $way $bucket $slot]
            set entry $slice(t,$index)
            if {[entry_valid $entry] && [entry_key $entry] == $key} {
                lappend places [list table $index]
            }
        }
    }
    for {set index 0} {$index < $slice(depth)} {incr index} {
        set entry $slice(s,$index)
        if {[entry_valid $entry] && [entry_key $entry] == $key} {
            lappend places [list stash $index]
        }
    }
    return $places
}

# Update-port operations

proc ::idt::count_op {name operation args} {
    upvar #0 ::idt::slice_$name slice
    incr slice(ops)
    if {$operation in {probe read write}} {
        incr slice(macro_ops)
    }
    if {$slice(trace)} {
        lappend slice(trace_log) [list $operation {*}$args]
    }
}

# A key in flight must stay visible after every operation. An operation
# changes one location, so only the key it removed from there can vanish.
# A failing entry is dropped and logged rather than moved, so it is exempt.
proc ::idt::check_watch {name removed} {
    upvar #0 ::idt::slice_$name slice
    if {!$slice(check) || ![entry_valid $removed] || [parity $removed]} {
        return
    }
    set key [entry_key $removed]
    if {$key in $slice(watch) && [lookup $name $key] eq "miss"} {
        error "key [format %09X $key] is invisible after operation $slice(ops)"
    }
}

proc ::idt::port_probe {name key} {
    upvar #0 ::idt::slice_$name slice
    count_op $name probe [format %09X $key]
    set slots {}
    set matches {}
    foreach way {0 1} {
        set bucket [hash $way $key]
        foreach slot {0 1} {
            set index [table_index $way $bucket $slot]
            set entry $slice(t,$index)
            set valid [entry_valid $entry]
            set good [expr {![parity $entry]}]
            lappend slots [list $index $valid $good]
            if {$valid && [entry_key $entry] == $key} {
                lappend matches [list table $index $good]
            }
        }
    }
    for {set index 0} {$index < $slice(depth)} {incr index} {
        set entry $slice(s,$index)
        if {[entry_valid $entry] && [entry_key $entry] == $key} {
            lappend matches [list stash $index [expr {![parity $entry]}]]
        }
    }
    return [list $slots $matches]
}

proc ::idt::port_read {name way bucket} {
    upvar #0 ::idt::slice_$name slice
    count_op $name read $way $bucket
    list $slice(t,[table_index $way $bucket 0]) $slice(t,[table_index $way $bucket 1])
}

proc ::idt::port_write {name index entry} {
    upvar #0 ::idt::slice_$name slice
    count_op $name write [location_name table $index] [format %016X $entry]
    set removed $slice(t,$index)
    incr slice(table_count) [expr {[entry_valid $entry] - [entry_valid $removed]}]
    set slice(t,$index) $entry
    check_watch $name $removed
}

proc ::idt::port_stash_read {name index} {
    upvar #0 ::idt::slice_$name slice
    count_op $name stash_read $index
    return $slice(s,$index)
}

proc ::idt::port_stash_write {name index entry} {
    upvar #0 ::idt::slice_$name slice
    count_op $name stash_write $index [format %016X $entry]
    set removed $slice(s,$index)
    incr slice(stash_count) [expr {[entry_valid $entry] - [entry_valid $removed]}]
    set slice(s,$index) $entry
    check_watch $name $removed
}

proc ::idt::port_stash_clear {name index} {
    upvar #0 ::idt::slice_$name slice
    count_op $name stash_clear $index
    set removed $slice(s,$index)
    incr slice(stash_count) [expr {-[entry_valid $removed]}]
    set slice(s,$index) 0
    check_watch $name $removed
}

# Engine helpers

# The engine keeps its own copy of the stash valid bits, since it is the
# only writer of the stash.
proc ::idt::free_stash {name} {
    upvar #0 ::idt::slice_$name slice
    for {set index 0} {$index < $slice(depth)} {incr index} {
        if {![entry_valid $slice(s,$index)]} {
            return $index
        }
    }
    return -1
}

proc ::idt::parked_count {name} {
    upvar #0 ::idt::slice_$name slice
    return $slice(stash_count)
}

proc ::idt::log_error {name place index} {
    upvar #0 ::idt::slice_$name slice
    if {!$slice(error_sticky)} {
        set slice(error_location) [location_name $place $index]
    }
    set slice(error_sticky) 1
    incr slice(error_count)
}

proc ::idt::finish {name result kicks start_ops start_macro_ops} {
    upvar #0 ::idt::slice_$name slice
    set slice(watch) {}
    dict create result $result kicks $kicks \
        ops [expr {$slice(ops) - $start_ops}] \
        macro_ops [expr {$slice(macro_ops) - $start_macro_ops}]
}

# First free slot of a probe or read; a slot that fails parity counts as free
proc ::idt::first_free {slots} {
    foreach slot $slots {
        lassign $slot index valid good
        if {!$valid || !$good} {
            return $slot
        }
    }
    return {}
}

proc ::idt::place {name slot entry} {
    lassign $slot index valid good
    if {$valid} {
        log_error $name table $index
    }
    port_write $name $index $entry
}

# Insert

proc ::idt::insert {name key pasid remap {bad_parity 0}} {
    upvar #0 ::idt::slice_$name slice
    set start_ops $slice(ops)
    set start_macro_ops $slice(macro_ops)
    set entry [make_entry $key $pasid $remap]
    if {$bad_parity} {
        set entry [expr {$entry ^ (1 << 63)}]
    }

    # Key already present: rewrite in place
    lassign [port_probe $name $key] slots matches
    if {[llength $matches]} {
        set first 1
        foreach match $matches {
            lassign $match place index
            if {$first} {
                if {$place eq "table"} {
                    port_write $name $index $entry
                } else {
                    port_stash_write $name $index $entry
                }
                set first 0
            } elseif {$place eq "table"} {
                port_write $name $index 0
            } else {
                port_stash_clear $name $index
            }
        }
        return [finish $name UPDATED 0 $start_ops $start_macro_ops]
    }

    # Stash slot for the new entry
    set home [free_stash $name]
    if {$home < 0} {
        drain $name
        set home [free_stash $name]
        if {$home < 0} {
            return [finish $name REFUSED 0 $start_ops $start_macro_ops]
        }

        # The drain may have filled the new entry's buckets, so look again
        lassign [port_probe $name $key] slots matches
    }
    port_stash_write $name $home $entry
    lappend slice(watch) $key

    # Both buckets for the new entry, one bucket for each victim after it
    set kicks 0
    set from_way -1
    set candidates $slots
    while {1} {
        set slot [first_free $candidates]
        if {$slot ne ""} {
            place $name $slot $entry
            port_stash_clear $name $home
            return [finish $name INSERTED $kicks $start_ops $start_macro_ops]
        }

        if {$kicks == $slice(kick_limit)} {
            return [finish $name PARKED $kicks $start_ops $start_macro_ops]
        }
        set spare [free_stash $name]
        if {$spare < 0} {
            return [finish $name PARKED $kicks $start_ops $start_macro_ops]
        }

        # Victim choice
        if {$kicks == 0} {
            set way [expr {$slice(lfsr) & 1}]
        } else {
            set way [expr {1 - $from_way}]
        }
        set slot [expr {($slice(lfsr) >> 1) & 1}]
        set slice(lfsr) [lfsr_next $slice(lfsr)]
        set bucket [hash $way [entry_key $entry]]
        if {$kicks == 0} {
            set bucket_entries [port_read $name $way $bucket]
        }
        set victim [lindex $bucket_entries $slot]
        set index [table_index $way $bucket $slot]

        # Kick: victim to the stash, current entry over the victim
        lappend slice(watch) [entry_key $victim]
        port_stash_write $name $spare $victim
        port_write $name $index $entry
        port_stash_clear $name $home
        set entry $victim
        set home $spare
        set from_way $way
        incr kicks

        # Victim's bucket in the other way
        set way [expr {1 - $from_way}]
        set bucket [hash $way [entry_key $entry]]
        set bucket_entries [port_read $name $way $bucket]
        set candidates {}
        foreach slot {0 1} {
            set other [lindex $bucket_entries $slot]
            lappend candidates [list [table_index $way $bucket $slot] [entry_valid $other] [expr {![parity $other]}]]
        }
    }
}

# Delete

proc ::idt::delete {name key} {
    upvar #0 ::idt::slice_$name slice
    set start_ops $slice(ops)
    set start_macro_ops $slice(macro_ops)

    lassign [port_probe $name $key] slots matches
    foreach match $matches {
        lassign $match place index
        if {$place eq "table"} {
            port_write $name $index 0
        } else {
            port_stash_clear $name $index
        }
    }
    set result [expr {[llength $matches] ? "DELETED" : "NOT_FOUND"}]

    if {$slice(stash_count) > 0} {
        drain $name
    }
    return [finish $name $result 0 $start_ops $start_macro_ops]
}

# Drain: move parked entries to a free slot of either bucket, with no kicks

proc ::idt::drain {name} {
    upvar #0 ::idt::slice_$name slice
    set moved 0
    for {set index 0} {$index < $slice(depth)} {incr index} {
        if {![entry_valid $slice(s,$index)]} {
            continue
        }
        set entry [port_stash_read $name $index]

        # A parked entry that fails parity stays, so its lookups keep reporting perr
        if {[parity $entry]} {
            continue
        }
        set key [entry_key $entry]
        lassign [port_probe $name $key] slots matches
        set slot [first_free $slots]
        if {$slot ne ""} {
            lappend slice(watch) $key
            place $name $slot $entry
            port_stash_clear $name $index
            incr moved
        }
    }
    return $moved
}
