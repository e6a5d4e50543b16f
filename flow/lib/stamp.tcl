# Content stamp for make: tclsh flow/lib/stamp.tcl STAMP [-json DESIGN_JSON] FILE...
# The stamp is rewritten only when the hash of its inputs changes, so a stage reruns
# on new content and never on a new date alone.
package require json

set stamp [lindex $argv 0]
set inputs [lrange $argv 1 end]

# A design manifest adds its RTL files
if {[lindex $inputs 0] eq "-json"} {
    set manifest_file [lindex $inputs 1]
    set channel [open $manifest_file]
    set manifest [json::json2dict [read $channel]]
    close $channel
    set inputs [concat [list $manifest_file] [dict get $manifest files] [lrange $inputs 2 end]]
    foreach dir [dict get $manifest inc] {
        lappend inputs {*}[lsort [glob -nocomplain -type f $dir/*]]
    }
}

set lines {}
foreach file $inputs {
    if {![file isfile $file]} {
        puts stderr "stamp: $file is missing"
        exit 1
    }
    lappend lines "[lindex [exec sha256sum $file] 0] $file"
}
set digest [lindex [exec sha256sum << [join $lines \n]] 0]

set previous ""
if {[file exists $stamp]} {
    set channel [open $stamp]
    set previous [string trim [read $channel]]
    close $channel
}
if {$digest ne $previous} {
    file mkdir [file dirname $stamp]
    set channel [open $stamp w]
    puts $channel $digest
    close $channel
}
