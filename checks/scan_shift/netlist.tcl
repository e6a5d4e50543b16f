# Structural Verilog reader and scan chain tracer

# Ports, cells, connections and net drivers of every module, into ::modules
proc read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel

    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text
    regsub -all {\mendmodule\M} $text {endmodule;} text

    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set keyword [lindex [split $statement " \t\n("] 0]
        switch -- $keyword {
            module {
                regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> module
                dict set ::modules $module ports {}
                dict set ::modules $module ranges {}
                dict set ::modules $module cells {}
                dict set ::modules $module pins {}
                dict set ::modules $module drivers {}
            }
            endmodule {
                set module ""
            }
            input - output - inout - wire {
                read_declaration $module $statement
            }
            assign {
                if {![regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
                    error "cannot read '$statement'"
                }
                foreach left_bit [expand_bits $module $left] right_bit [expand_bits $module $right] {
                    dict set ::modules $module drivers $left_bit [list assign $right_bit]
                }
            }
            default {
                read_instance $module $statement
            }
        }
    }
}

proc read_declaration {module statement} {
    regexp {^(input|output|inout|wire)\s+(?:wire\s+)?(.*)$} $statement -> direction rest
    set range {}
    if {[regexp {^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$} $rest -> msb lsb rest]} {
        set range [list $msb $lsb]
    }
    foreach name [split $rest ","] {
        set name [normalize_name $name]
        if {$name eq ""} continue
        if {[llength $range]} { dict set ::modules $module ranges $name $range }
        if {$direction eq "wire"} continue
        dict set ::modules $module ports $name [list $direction $range]
        if {$direction eq "input"} {
            foreach bit [expand_bits $module $name] {
                dict set ::modules $module drivers $bit [list port $bit]
            }
        }
    }
}

proc read_instance {module statement} {
    if {![regexp {^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> master instance body]} {
        error "cannot read '[string range $statement 0 80]'"
    }
    set instance [normalize_name $instance]
    dict set ::modules $module cells $instance $master
    set pins {}
    foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)} $body] {
        set bits [expand_bits $module $expression]
        set width [llength $bits]
        set index [expr {$width - 1}]
        foreach bit $bits {
            set pin_bit [expr {$width == 1 && ![is_bus_pin $master $pin] ? $pin : "$pin\[$index\]"}]
            dict set pins $pin_bit $bit
            if {[is_output_pin $master $pin] && $bit ne ""} {
                dict set ::modules $module drivers $bit [list cell $instance $pin_bit]
            }
            incr index -1
        }
    }
    dict set ::modules $module pins $instance $pins
}

# Escaped names lose the backslash and keep their brackets, so \a[3] and a[3] are one net.
proc normalize_name {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
    return $name
}

# Net bits of a connection, most significant first
proc expand_bits {module expression} {
    set expression [string trim $expression]
    if {$expression eq ""} { return [list ""] }
    if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach part [split_concatenation [string range $expression 1 end-1]] {
            lappend bits {*}[expand_bits $module $part]
        }
        return $bits
    }
    if {[regexp {^(\d+)'[bB]([01xXzZ_]+)$} $expression -> width digits]} {
        set digits [string map {_ {}} $digits]
        return [lmap digit [split [format %${width}s $digits] ""] {expr {$digit eq " " ? "const:0" : "const:$digit"}}]
    }
    if {[regexp {^(\d+)'[dDhH]} $expression]} {
        error "constant $expression is not written in binary"
    }
    if {[regexp {^(\\\S+|[^\s\[]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $expression -> name msb lsb]} {
        return [bit_names [normalize_name $name] $msb $lsb]
    }
    if {[regexp {^(\\\S+|[^\s\[]+)\s*\[\s*(\d+)\s*\]$} $expression -> name index]} {
        return [list "[normalize_name $name]\[$index\]"]
    }
    set name [normalize_name $expression]
    if {[dict exists $::modules $module ranges $name]} {
        return [bit_names $name {*}[dict get $::modules $module ranges $name]]
    }
    return [list $name]
}

proc split_concatenation {text} {
    set parts {}
    set depth 0
    set current ""
    foreach char [split $text ""] {
        if {$char eq "\{"} { incr depth }
        if {$char eq "\}"} { incr depth -1 }
        if {$char eq "," && $depth == 0} {
            lappend parts $current
            set current ""
        } else {
            append current $char
        }
    }
    lappend parts $current
    return $parts
}

proc bit_names {name msb lsb} {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set index $msb} {$index != $lsb + $step} {incr index $step} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

# Output pins of the kit's cells and macros, and of modules read from a netlist
proc is_output_pin {master pin} {
    if {[dict exists $::modules $master ports $pin]} {
        return [expr {[lindex [dict get $::modules $master ports $pin] 0] eq "output"}]
    }
    return [expr {$pin in {Y Q QN GCLK H L CON SN rd_out}}]
}

proc is_bus_pin {master pin} {
    if {[dict exists $::modules $master ports $pin]} {
        return [expr {[llength [lindex [dict get $::modules $master ports $pin] 1]] > 0}]
    }
    return [expr {$pin in {addr_in wd_in rd_out}}]
}

# One chain traced backward from a scan_out bit, as {scan_in bit, length, inverting, members}
proc trace_chain {module out_bit} {
    if {[dict exists $::chain_cache $module $out_bit]} {
        return [dict get $::chain_cache $module $out_bit]
    }
    set drivers [dict get $::modules $module drivers]
    set pins [dict get $::modules $module pins]
    set cells [dict get $::modules $module cells]
    set net $out_bit
    set length 0
    set inverting 0
    set members {}
    set steps 0
    while 1 {
        if {[incr steps] > [dict size $cells] + 2} {
            error "$module $out_bit: the chain loops"
        }
        if {$net eq "" || [string match const:* $net]} {
            error "$module $out_bit: the chain is cut after [llength $members] stages (tied to '$net')"
        }
        if {![dict exists $drivers $net]} {
            error "$module $out_bit: net $net has no driver after [llength $members] stages"
        }
        set driver [dict get $drivers $net]
        switch [lindex $driver 0] {
            port {
                set in_bit [lindex $driver 1]
                if {![string match {scan_in\[*\]} $in_bit]} {
                    error "$module $out_bit: the chain starts at port $in_bit, not at a scan input"
                }
                break
            }
            assign {
                set net [lindex $driver 1]
                continue
            }
        }
        lassign $driver -> instance pin
        set master [dict get $cells $instance]
        set connections [dict get $pins $instance]
        if {[regexp {^SDF[HL]x} $master] && $pin eq "QN"} {
            incr length
            set inverting [expr {!$inverting}]
            lappend members $instance
            set next_pin SI
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "Y"} {
            set next_pin A
        } elseif {[regexp {^INV} $master] && $pin eq "Y"} {
            set inverting [expr {!$inverting}]
            set next_pin A
        } elseif {[dict exists $::modules $master] && [string match {scan_out\[*\]} $pin]} {
            lassign [trace_chain $master $pin] block_in block_length block_inverting
            incr length $block_length
            set inverting [expr {$inverting ^ $block_inverting}]
            lappend members "$instance/$pin"
            set next_pin $block_in
        } else {
            error "$module $out_bit: the chain passes through $instance ($master) pin $pin"
        }
        if {![dict exists $connections $next_pin]} {
            error "$module $out_bit: $instance ($master) has no $next_pin connection"
        }
        set net [dict get $connections $next_pin]
    }
    set result [list $in_bit $length $inverting [lreverse $members]]
    dict set ::chain_cache $module $out_bit $result
    return $result
}

# Every chain of a module, with each flop and block chain on exactly one
proc trace_module {module} {
    if {[dict exists $::module_chains $module]} {
        return [dict get $::module_chains $module]
    }
    if {![dict exists $::modules $module ports scan_out]} {
        error "$module has no scan_out port"
    }
    set chains {}
    set used {}
    foreach out_bit [lreverse [expand_bits $module scan_out]] {
        lassign [trace_chain $module $out_bit] in_bit length inverting members
        regexp {\[(\d+)\]} $out_bit -> chain
        if {$in_bit ne "scan_in\[$chain\]"} {
            error "$module $out_bit is fed from $in_bit"
        }
        if {$length == 0} {
            error "$module $out_bit has no scan flop"
        }
        foreach member $members {
            if {[dict exists $used $member]} {
                error "$module: $member is on chains [dict get $used $member] and $chain"
            }
            dict set used $member $chain
        }
        lappend chains [list $chain $length $inverting]
    }

    dict for {instance master} [dict get $::modules $module cells] {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![dict exists $used $instance]} {
            lappend missing "$instance ($master)"
        }
        if {[dict exists $::modules $master]} {
            trace_module $master
            foreach out_bit [expand_bits $master scan_out] {
                if {![dict exists $used "$instance/$out_bit"]} { lappend missing "$instance/$out_bit" }
            }
        }
    }
    if {[info exists missing]} {
        error "$module: [llength $missing] registers or block chains are on no chain: [lrange $missing 0 4]"
    }
    dict set ::module_chains $module $chains
    return $chains
}
