# Finishing of the top from its fix stage (flow/fix.tcl): flow/finish.tcl with the fix stage's
# database and router report in place of the ECO's. flow/finish.tcl is part of the signed-off
# slice's stage inputs, whose GDS the top's stages hash, so it takes the fix stage as a
# setting only at the next rebuild of both levels; until then this script runs it.
set channel [open flow/finish.tcl]
set script [read $channel]
close $channel
if {[regsub -all {"6_eco"} $script {"6_fix"} script] != 2} {
    puts stderr "flow/finish_fixed.tcl: flow/finish.tcl no longer names the ECO's database and report once each"
    exit 1
}
eval $script
