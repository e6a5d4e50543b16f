# Queries and grid helpers shared by the block floorplans

proc microns {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Largest multiple of grid at or below value, measured from origin
proc snap_down {value grid {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

# Block ports whose names match any of the glob patterns
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# Core box in microns: {lx ly ux uy}
proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}
