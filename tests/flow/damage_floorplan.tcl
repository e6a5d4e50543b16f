# Writes a damaged copy of a placed slice: DAMAGE=macro turns one mirrored macro upright,
# DAMAGE=pin moves out_valid from the south edge to the north edge.
source flow/lib/platform.tcl
read_platform SS
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
    macro {
        set macro [$block findInst u_ram_w0_b0_s0.u_macro]
        $macro setPlacementStatus PLACED
        $macro setOrient R0
        $macro setPlacementStatus FIRM
    }
    pin {
        set bterm [$block findBTerm out_valid]
        set old [lindex [$bterm getBPins] 0]
        set box [lindex [$old getBoxes] 0]
        set layer [$box getTechLayer]
        set left [$box xMin]
        set right [$box xMax]
        set height [expr {[$box yMax] - [$box yMin]}]
        set top [[$block getDieArea] yMax]
        odb::dbBPin_destroy $old
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $left [expr {$top - $height}] $right $top
        $pin setPlacementStatus PLACED
    }
}
write_db $::env(DAMAGED_DB)
