# README of a hand-off folder, with every file's size and checksum

foreach name {HANDOFF_DIR REVISION SOURCE SPEF_SOURCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_manifest.tcl: $name is not set"
    }
}
set folder $::env(HANDOFF_DIR)
set commit [expr {[info exists ::env(COMMIT)] && $::env(COMMIT) ne "" ? $::env(COMMIT) : "unknown"}]

proc files_under {folder} {
    set found {}
    foreach path [lsort [glob -nocomplain -directory $folder *]] {
        if {[file isdirectory $path]} {
            if {[file tail $path] ne "logs"} {
                lappend found {*}[files_under $path]
            }
        } elseif {[file tail $path] ne "README.txt"} {
            lappend found $path
        }
    }
    return $found
}

set files [files_under $folder]
foreach required {pukeko_agg.gds pukeko_agg.odb pukeko_agg.lef pukeko_agg.v} {
    if {[lsearch -exact $files $folder/$required] < 0} {
        error "handoff_manifest.tcl: $folder/$required is missing"
    }
}

set output [open $folder/README.txt w]
puts $output "Pukeko-AGG hand-off, revision $::env(REVISION)"
puts $output ""
puts $output "Made by 'make handoff' at repository commit $commit from the final"
puts $output "database in $::env(SOURCE), with sign-off's extraction"
puts $output "in $::env(SPEF_SOURCE). doc/integration.rst in the repository"
puts $output "describes the block and these views."
puts $output ""
puts $output "The Liberty views lib/pukeko_agg_MODE_CORNER_setup.lib and"
puts $output "lib/pukeko_agg_MODE_CORNER_hold.lib (MODE func or shift, CORNER SS, TT or FF)"
puts $output "include sign-off's OCV. Read the setup view for late (max) and the hold"
puts $output "view for early (min) analysis, and give the cell no derate of its own."
puts $output "Sign-off does not compare them with the layout. logs/timing_views_MODE.txt"
puts $output "lists a few of their arcs."
if {[lsearch -glob $files */pin_order.csv] < 0} {
    puts $output ""
    puts $output "The pin order file (signoff/reference/pin_order.csv) did not exist when"
    puts $output "this folder was made, so it is missing here."
}
puts $output ""
puts $output [format "%-32s %12s  %s" file bytes md5]
foreach path $files {
    set digest [lindex [exec md5sum $path] 0]
    set name [string range $path [string length $folder/] end]
    puts $output [format "%-32s %12d  %s" $name [file size $path] $digest]
}
close $output
