# Layout checks that stop a stage

# Every macro placed, inside the core, on the manufacturing grid and clear of the others
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend faults "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid at $x $y"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach other $boxes {
            lassign $other other_name lx ly ux uy
            if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    utl::info FLW 103 "[llength $boxes] macros are placed legally."
}

# Every supply pin on a supply net of its kind
proc require_supply_pins_on_nets {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not on a supply net, for example [lrange $faults 0 4]"
    }
}
