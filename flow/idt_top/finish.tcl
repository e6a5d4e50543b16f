# idt_top finishing: the slice abstract's M6 obstruction goes back into the final database
#
# The top routes with a copy of the slice abstract that has no M6 obstruction (see
# routing_view.tcl), and with an M6 routing blockage over each whole slice in its place. The
# final database and the views made from it carry the slice abstract as it was written, so
# the obstruction rectangles are copied from that LEF into the slice master.
proc restore_abstract_obstructions {lef_file master_name layer_name} {
    set db [ord::get_db]
    set master [$db findMaster $master_name]
    set layer [[$db getTech] findLayer $layer_name]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set channel [open $lef_file]
    set section ""
    set current ""
    set added 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> current]} {
        } elseif {$section eq "obs" && $current eq $layer_name
                  && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            odb::dbBox_create $master $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
            incr added
        }
    }
    close $channel
    if {!$added} {
        utl::error FLW 402 "No $layer_name obstruction in $lef_file."
    }
    utl::info FLW 403 "Put $added $layer_name obstructions back into $master_name."
}
restore_abstract_obstructions build/idt_slice/final/idt_slice.lef idt_slice M6
