# Routing copy of the slice abstract, without its M6 obstruction
#
# The global router blocks M7 over a block whose abstract obstructs M6 (M7 resources fell from
# 5.06 to 1.45 million tracks), which leaves the top no layer over the slices. The floorplan
# puts the M6 obstruction back as a routing blockage over each slice instead, which the router
# takes as it is.
lassign $argv source target
set in [open $source]
set out [open $target w]
set section ""
set skip 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        set section ""
    }
    if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skip [expr {$layer eq "M6"}]
    }
    if {!$skip || $section ne "obs"} {
        puts $out $line
    }
}
close $in
close $out
