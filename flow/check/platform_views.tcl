# Fails when the withdrawn fakeram_256x128 can still be reached from the run-time platform:
# tclsh flow/check/platform_views.tcl
source flow/lib/platform.tcl

set withdrawn fakeram_256x128
set found {}

if {![file isdirectory $platform_dir]} {
    puts "FAIL: $platform_dir is missing; run make setup"
    exit 1
}

# Views by file name, then by content (Liberty, LEF, Verilog, GDS and the rest)
foreach file [split [exec find $platform_dir -type f] \n] {
    if {[string match *$withdrawn* [file tail $file]]} {
        lappend found "$file (name)"
    } elseif {[file extension $file] eq ".gz"} {
        if {![catch {exec zgrep -l -F $withdrawn $file}]} {
            lappend found "$file (content)"
        }
    } elseif {![catch {exec grep -l -a -F $withdrawn $file}]} {
        lappend found "$file (content)"
    }
}

# Every view that the flow reads must come from the copy
set views [concat [list $tech_lef] $cell_lefs $macro_lefs [liberty_files SS] [liberty_files TT] [liberty_files FF]]
foreach view $views {
    if {![string match $platform_dir/* $view]} {
        lappend found "$view (outside $platform_dir)"
    } elseif {![file isfile $view]} {
        lappend found "$view (missing)"
    }
}
foreach macro $platform_macros {
    if {[string match *$withdrawn* $macro]} {
        lappend found "$macro (in the flow's macro list)"
    }
}

if {[llength $found]} {
    puts "FAIL: $withdrawn is reachable"
    puts [join $found \n]
    exit 1
}
puts "PASS: no $withdrawn view in $platform_dir, and the flow reads only that copy"
