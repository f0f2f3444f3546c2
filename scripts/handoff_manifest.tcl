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
puts $output "The Liberty views pukeko_agg_SS.lib, pukeko_agg_TT.lib and pukeko_agg_FF.lib"
puts $output "are estimates for the func mode. They were written by write_timing_model,"
puts $output "hold no OCV, and were not compared with the layout by sign-off (see the"
puts $output "header of each). logs/timing_views.txt lists a few of their arcs."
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
