# Finishing of the top from its fix stage (flow/fix.tcl) for commits 50d6493 to 9c7b800, where
# it finished top-final-21 (7e4ddf0): flow/finish.tcl of those commits with the fix stage's
# database and router report in place of the ECO's. It is not part of the build: from the
# commit after 9c7b800, flow/finish.tcl takes the stage to finish from as FINISH_FROM, and this
# script stops on that version, since it no longer names the ECO's database twice.
set channel [open flow/finish.tcl]
set script [read $channel]
close $channel
if {[regsub -all {"6_eco"} $script {"6_fix"} script] != 2} {
    puts stderr "flow/finish_fixed.tcl: flow/finish.tcl no longer names the ECO's database and report once each"
    exit 1
}
eval $script
