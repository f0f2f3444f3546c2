#!/usr/bin/env tclsh
# Flat timing of the test top against sign-off's block alone and against the views

if {[llength $argv] != 4} {
    error "usage: flat_compare.tcl FLAT_DIR SIGNOFF_TIMING_DIR SETUP_MARGIN_PS HOLD_MARGIN_PS"
}
lassign $argv flat_dir timing_dir setup_margin hold_margin
set corners {SS TT FF}
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# Rows of a flat run: kind, side, engine, key, slack (ps), startpoint, endpoint
proc read_flat {file} {
    if {![file exists $file]} {
        fail "missing flat result $file"
        return {}
    }
    set rows {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "latency" && ([llength $fields] != 7 || ![string is double -strict [lindex $fields 4]])} {
            fail "unreadable line in $file: $line"
            continue
        }
        lappend rows $fields
    }
    close $input
    if {![llength $rows] || [lindex $rows 0 0] ne "latency"} {
        fail "$file has no latency line"
    }
    return $rows
}

# Sign-off's worst path of each endpoint inside the block, in ps. A
# startpoint without a slash is a port.
proc read_signoff {file} {
    set worst {max {} min {}}
    if {![file exists $file]} {
        fail "missing sign-off facts $file"
        return $worst
    }
    set input [open $file]
    while {[gets $input line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side role port slack endpoint startpoint
        if {$port || ![string match */* $startpoint]} continue
        dict set worst $side $endpoint [expr {$slack * 1000.0}]
    }
    close $input
    if {![dict size [dict get $worst max]] || ![dict size [dict get $worst min]]} {
        fail "no internal slack rows in $file"
    }
    return $worst
}

proc minimum {values} {
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

proc figure {value} {
    if {$value eq ""} {
        return [format %10s -]
    }
    return [format %10.3f $value]
}

# Inside the engines, per mode and corner
puts "Paths inside the engines: worst slack flat (both engines) and sign-off alone, ps"
puts [format "%-6s %-6s %-6s %10s %10s %10s  %s" mode corner check flat alone diff "smallest and largest difference of one endpoint (flat - alone)"]
foreach mode {func shift} {
    foreach corner $corners {
        set flat [read_flat [file join $flat_dir netlist_${mode}_$corner.tsv]]
        set alone [read_signoff [file join $timing_dir $mode $corner sta.tsv]]
        foreach {side check} {max setup min hold} {
            set flat_slacks {}
            set smallest ""
            set largest ""
            foreach row $flat {
                lassign $row kind row_side engine key slack startpoint endpoint
                if {$kind ne "internal" || $row_side ne $side} continue
                lappend flat_slacks $slack
                if {$engine ne "u_engine0"} continue
                set name [string range $endpoint [string length u_engine0/] end]
                if {![dict exists $alone $side $name]} continue
                set difference [expr {$slack - [dict get $alone $side $name]}]
                if {$smallest eq "" || $difference < [lindex $smallest 0]} {
                    set smallest [list $difference $name]
                }
                if {$largest eq "" || $difference > [lindex $largest 0]} {
                    set largest [list $difference $name]
                }
            }
            set flat_worst [minimum $flat_slacks]
            set alone_worst [minimum [dict values [dict get $alone $side]]]
            if {$flat_worst eq "" || $alone_worst eq ""} {
                fail "$mode $corner $check: no internal paths"
                continue
            }
            if {$smallest eq ""} {
                fail "$mode $corner $check: no endpoint of u_engine0 in sign-off's facts"
                continue
            }
            puts [format "%-6s %-6s %-6s %s %s %s  %+.3f at %s, %+.3f at %s" $mode $corner $check [figure $flat_worst] \
                [figure $alone_worst] [figure [expr {$flat_worst - $alone_worst}]] {*}$smallest {*}$largest]
            if {$flat_worst < 0} {
                fail "$mode $corner $check inside the engines is $flat_worst ps flat"
            }
        }
    }
}

# Port paths, flat against the views
puts ""
puts "Port paths of both engines: worst slack flat and with the views, ps (difference is views - flat)"
puts [format "%-6s %-6s %-7s %-6s %10s %10s %10s %10s  %s" mode corner path check flat views "min diff" "max diff" "largest optimism of the views"]
set reset_rows {}
set bounds {}
set view_misses 0
foreach mode {func shift} {
    foreach corner $corners {
        set flat [read_flat [file join $flat_dir netlist_${mode}_$corner.tsv]]
        set views [read_flat [file join $flat_dir views_${mode}_$corner.tsv]]
        if {[llength $flat] && [llength $views] && [lrange [lindex $flat 0] 4 5] ne [lrange [lindex $views 0] 4 5]} {
            fail "$mode $corner: the views run clocks the top at [lrange [lindex $views 0] 4 5], the flat run at [lrange [lindex $flat 0] 4 5]"
        }
        foreach kind {input output} {
            foreach {side check} {max setup min hold} {
                set flat_slack {}
                set view_slack {}
                foreach {rows name} [list $flat flat_slack $views view_slack] {
                    foreach row $rows {
                        lassign $row row_kind row_side engine key slack
                        if {$row_kind ne $kind || $row_side ne $side} continue
                        # A port can reach many registers, and its worst path counts
                        set port $engine:$key
                        if {![dict exists [set $name] $port] || $slack < [dict get [set $name] $port]} {
                            dict set $name $port $slack
                        }
                    }
                }
                set differences {}
                set optimism ""
                set missing 0
                foreach key [lsort -unique [concat [dict keys $flat_slack] [dict keys $view_slack]]] {
                    if {![dict exists $flat_slack $key] || ![dict exists $view_slack $key]} {
                        incr missing
                        continue
                    }
                    set difference [expr {[dict get $view_slack $key] - [dict get $flat_slack $key]}]

                    # rst_n is bounded by set_max_delay in the flat top, and the
                    # view holds a setup arc for it instead, so it is listed apart
                    if {[string match *:rst_n $key]} {
                        lappend reset_rows [format "%-6s %-6s %-6s %s %s %s  %s" $mode $corner $check [figure [dict get $flat_slack $key]] \
                            [figure [dict get $view_slack $key]] [figure $difference] $key]
                        continue
                    }
                    lappend differences $difference
                    if {$optimism eq "" || $difference > [lindex $optimism 0]} {
                        set optimism [list $difference $key]
                    }
                }
                if {$missing} {
                    fail "$mode $corner $kind $check: $missing ports are timed in one run only"
                }
                if {![llength $differences]} {
                    fail "$mode $corner $kind $check: no port paths in both runs"
                    continue
                }
                dict lappend bounds "$mode $corner $check" {*}$differences
                puts [format "%-6s %-6s %-7s %-6s %s %s %s %s  %+.3f at %s" $mode $corner $kind $check \
                    [figure [minimum [dict values $flat_slack]]] [figure [minimum [dict values $view_slack]]] \
                    [figure [minimum $differences]] [figure [tcl::mathfunc::max {*}$differences]] {*}$optimism]
                set margin [expr {$side eq "max" ? $setup_margin : $hold_margin}]
                if {[lindex $optimism 0] > $margin} {
                    incr view_misses
                    fail "$mode $corner $kind $check: the views are [format %.3f [lindex $optimism 0]] ps optimistic at [lindex $optimism 1], beyond $margin ps"
                }
                if {[minimum [dict values $flat_slack]] < 0} {
                    fail "$mode $corner $kind $check: a port path misses by [format %.3f [minimum [dict values $flat_slack]]] ps flat"
                }
            }
        }
    }
}

# Per mode and corner, over inputs and outputs
puts ""
puts "Views against flat, ps: largest optimism (views - flat) and largest pessimism (flat - views)"
puts [format "%-6s %-6s %-6s %10s %10s %8s" mode corner check optimism pessimism margin]
foreach mode {func shift} {
    foreach corner $corners {
        foreach {check margin} [list setup $setup_margin hold $hold_margin] {
            if {![dict exists $bounds "$mode $corner $check"]} continue
            set differences [dict get $bounds "$mode $corner $check"]
            puts [format "%-6s %-6s %-6s %s %s %8s" $mode $corner $check [figure [tcl::mathfunc::max {*}$differences]] \
                [figure [expr {-[minimum $differences]}]] $margin]
        }
    }
}

puts ""
puts "rst_n, flat against the views, ps"
puts [format "%-6s %-6s %-6s %10s %10s %10s  %s" mode corner check flat views diff port]
puts [join $reset_rows \n]

puts ""
if {$view_misses} {
    puts "views: $view_misses checks beyond the margins"
} elseif {[dict size $bounds] < 4 * [llength $corners]} {
    puts "views: not compared at every corner"
} else {
    puts "views: within $setup_margin ps (setup) and $hold_margin ps (hold) of flat on every port path"
}
if {[llength $failures]} {
    puts "flat timing: [llength $failures] failures"
    exit 1
}
puts "flat timing: no miss inside the engines or at their ports, and the views within $setup_margin ps (setup) and $hold_margin ps (hold) of flat"
