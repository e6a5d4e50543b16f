# idt_top: the M7 tracks beside the supply straps over the slices
#
# Over a slice the top routes on M7 alone (M6 is closed there and M7 runs one way), so a leg
# cannot change track anywhere over a slice. The M7 straps are 0.544 um wide, and the
# spacing table wants 0.072 um beside a wire over 0.033 um wide against 0.032 at minimum
# width; the track next to a strap can therefore lie 0.032 to 0.072 um from it. Track
# assignment put four legs on such tracks (the M7 spacing markers of top-route-20 and
# top-eco-20, each 80 um long), and the router, which repairs a window at a time, cannot move
# a leg that has no jog anywhere along the slice. The floorplan therefore closes those tracks
# with routing obstructions, which stay in the database as the M6 blockage over the slices
# does. Each covers the slice's whole height, since a leg that reaches a strap's end on such
# a track has nowhere to jog before it (top-fix-21: place_net_843 dropped to M6 inside slice 5
# where the strap begins, 6.7 um above the slice's edge).

# Routing obstructions, one wire wide, on every track of layer_name that a supply strap over a
# slice leaves open but closer than the spacing table allows for the strap's width. Returns
# the obstructions that it added; one that the block already has is not added again.
proc guard_strap_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set xs [lsort -integer [[$block findTrackGrid $layer] getGridX]]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend slices [$inst getBBox]
        }
    }
    set existing {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
    set guards {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set wide [$layer getSpacing [$box getDX] 0]
                if {$wide <= [$layer getSpacing]} continue
                foreach slice $slices {
                    if {[$box xMin] < [$slice xMin] || [$box xMax] > [$slice xMax]} continue
                    if {[$box yMax] <= [$slice yMin] || [$box yMin] >= [$slice yMax]} continue
                    set y0 [$slice yMin]
                    set y1 [$slice yMax]
                    foreach x $xs {
                        if {$x + $half <= [$box xMin] - $wide || $x - $half >= [$box xMax] + $wide} continue
                        if {$x + $half > [$box xMin] && $x - $half < [$box xMax]} continue
                        set rectangle [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
                        if {[dict exists $existing $rectangle]} continue
                        dict set existing $rectangle 1
                        lappend guards [odb::dbObstruction_create $block $layer \
                            [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
                    }
                }
            }
        }
    }
    return $guards
}
