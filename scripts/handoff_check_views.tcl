# Hand-off timing views read back into the timer, and compared across corners

foreach name {VIEWS NETLIST REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_check_views.tcl: $name is not set"
    }
}
# VIEWS lists each corner with its setup and its hold view
set corners {}
foreach {corner setup_view hold_view} $::env(VIEWS) {
    lappend corners $corner
}
define_corners {*}$corners
foreach {corner setup_view hold_view} $::env(VIEWS) {
    read_liberty -corner $corner -max $setup_view
    read_liberty -corner $corner -min $hold_view
}

# Wrapper around one instance, with the block's ports from the netlist
set ports {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
        break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    }
}
close $netlist
if {![llength $ports]} {
    error "handoff_check_views.tcl: no port declarations in $::env(NETLIST)"
}

set wrapper [file rootname $::env(REPORT)]_wrapper.v
set output [open $wrapper w]
puts $output "module pukeko_agg_wrapper ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
    lassign $port direction range name
    puts $output "  $direction $range $name;"
}
puts $output "  pukeko_agg block ([join [lmap port $ports { set name [lindex $port 2]; string cat .$name ($name) }] {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design pukeko_agg_wrapper

# Clock at the block's pin, zero budgets and the sign-off load. The clock is
# propagated because with an ideal one the timer takes the block's registers
# as balanced with the top's and removes the view's clock tree arcs from
# every check.
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 5 [all_outputs]

# Clock to output is the arrival at the port, late from the setup view and
# early from the hold view, and setup and hold are the check margins of a
# path from the port. All are in ps.
proc worst_path {corner side args} {
    set ends [sta::find_timing_paths {*}$args -path_delay $side -scenes [get_scenes $corner] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "handoff_check_views.tcl: no $side path $args at $corner"
    }
    return [lindex $ends 0]
}

proc clock_to_output {corner side port} {
    set end [worst_path $corner $side -to [get_ports $port]]
    return [expr {[$end data_arrival_time] * 1e12}]
}

proc check_margin {corner side port} {
    set end [worst_path $corner $side -from [get_ports $port]]
    return [expr {[$end margin] * 1e12}]
}

set outputs {res_valid {res_data[0]} {res_data[141]} in0_ready in1_ready {scan_out[0]}}
set inputs {in0_valid {in0_data[0]} {in0_data[138]} in1_valid {in1_data[0]} res_ready {scan_in[0]}}

set report [open $::env(REPORT) w]
puts $report [format "%-16s %-21s %s" port arc [join [lmap corner $corners { format %9s $corner }] " "]]
set failures {}
foreach port $outputs {
    foreach {side arc} {max "clock-to-output late" min "clock-to-output early"} {
        set values [lmap corner $corners { clock_to_output $corner $side $port }]
        dict set arrivals $side $values
        puts $report [format "%-16s %-21s %s" $port $arc [join [lmap value $values { format %9.1f $value }] " "]]
        for {set index 1} {$index < [llength $values]} {incr index} {
            if {[lindex $values $index] >= [lindex $values $index-1]} {
                lappend failures "$port $arc is not faster at [lindex $corners $index] than at [lindex $corners $index-1]"
            }
        }
    }
    foreach corner $corners early [dict get $arrivals min] late [dict get $arrivals max] {
        if {$early > $late} {
            lappend failures "$port clock-to-output at $corner is later in the hold view than in the setup view"
        }
    }
}
foreach port $inputs {
    foreach {side arc} {max setup min hold} {
        set values [lmap corner $corners { check_margin $corner $side $port }]
        puts $report [format "%-16s %-21s %s" $port $arc [join [lmap value $values { format %9.1f $value }] " "]]
    }
}
close $report

set table [open $::env(REPORT)]
puts [read $table]
close $table

# A fast view with the slow clock-to-output would hide hold misses at the top
if {[llength $failures]} {
    error "handoff_check_views.tcl: [join $failures {; }]"
}
puts "timing views: clock-to-output falls from [lindex $corners 0] to [lindex $corners end] and is earlier in the hold view at every sampled port"
