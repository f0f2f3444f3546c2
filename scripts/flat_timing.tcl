# Flat timing of the test top at one corner, in sta

foreach name {CORNER MODE TOP_NETLIST LIB_FILES RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing.tcl: $name is not set"
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set roles {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} {
    error "flat_timing.tcl: CORNER is $corner, not one of [dict keys $roles]"
}
set views [expr {[info exists ::env(SETUP_VIEW)] && $::env(SETUP_VIEW) ne ""}]
if {$views && !([info exists ::env(HOLD_VIEW)] && $::env(HOLD_VIEW) ne "")} {
    error "flat_timing.tcl: SETUP_VIEW needs HOLD_VIEW"
}
if {!$views} {
    foreach name {ENGINE_NETLIST SPEF TOP_SPEF TOP_OUTPUT_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "flat_timing.tcl: $name is not set, and neither are SETUP_VIEW and HOLD_VIEW"
        }
    }
}

# One corner in the session
suppress_msg 1212
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
if {$views} {
    read_liberty -max $::env(SETUP_VIEW)
    read_liberty -min $::env(HOLD_VIEW)
} else {
    read_verilog $::env(ENGINE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design flat_top

# The SPEF keeps the block's names, with | as its divider, so each engine
# takes the same file under its own instance
set engines {u_engine0 u_engine1}
if {!$views} {
    foreach engine $engines {
        read_spef -path $engine $::env(SPEF)
    }

    # The nets from the top into the engines and out of them, with the
    # block's wires. The output nets' drivers are inside the engines, which
    # the reader reports as not on the top net, though it keeps them.
    read_spef $::env(TOP_SPEF)
    suppress_msg 1651
    read_spef $::env(TOP_OUTPUT_SPEF)
    unsuppress_msg 1651
}

# Clock and mode, with the block's values
switch -- $mode {
    func {
        create_clock -name core_clk -period 1250 [get_ports core_clk]
        set_clock_uncertainty -setup 35 [get_clocks core_clk]
        set_clock_uncertainty -hold 8 [get_clocks core_clk]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        create_clock -name scan_clk -period 10000 [get_ports core_clk]
        set_clock_uncertainty -setup 35 [get_clocks scan_clk]
        set_clock_uncertainty -hold 8 [get_clocks scan_clk]
        set_case_analysis 1 [get_ports scan_en]

        # The tester holds reset inactive while it shifts
        set_case_analysis 1 [get_pins {launch0_rst_n/QN launch1_rst_n/QN}]
    }
    default {
        error "flat_timing.tcl: MODE is $mode, not func or shift"
    }
}

# OCV and the macro's scaling, as sign-off sets them for this corner
set ::SIGNOFF_ROLE [dict get $roles $corner]
source [file join [file dirname [info script]] .. constraints derates.sdc]

# The views hold the block's own OCV, so the top's derate stays off them
if {$views} {
    set view_cells [get_lib_cells */pukeko_agg]
    set_timing_derate -early -cell_delay 1.0 $view_cells
    set_timing_derate -late -cell_delay 1.0 $view_cells
}

# rst_n is asynchronous at the block, so the top keeps the block's bound on
# its wire and no hold relation
set reset_pins [get_pins {u_engine0/rst_n u_engine1/rst_n}]
set_max_delay -ignore_clock_latency 1250 -through $reset_pins
set_false_path -hold -through $reset_pins

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Clock pins of the top and of the engines
set top_clock_pins {}
set engine_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_engine\d/} [get_full_name $pin]]} {
        lappend engine_clock_pins $pin
    } else {
        lappend top_clock_pins $pin
    }
}

# The top flip-flops stand for a top tree balanced to the engines. They are
# clocked at the early and late arrival of the engine register nearest the
# mean arrival, which is where the block's port budgets count from. The
# views take the figures of the flat run at the same corner.
if {[info exists ::env(TOP_CLOCK_LATENCY)] && $::env(TOP_CLOCK_LATENCY) ne ""} {
    lassign $::env(TOP_CLOCK_LATENCY) reference early late
} elseif {$views} {
    error "flat_timing.tcl: the views need TOP_CLOCK_LATENCY from the flat run"
} else {
    # get_property arrival_* crashes the timer before a timing update
    report_worst_slack -max -digits 4
    set sinks {}
    foreach pin $engine_clock_pins {
        if {![string match u_engine0/* [get_full_name $pin]]} continue
        if {[regexp {^(fakeregfile|ICG)} [get_property [$pin instance] ref_name]]} continue
        lappend sinks [list $pin [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + ([lindex $sink 1] + [lindex $sink 2]) / 2}]
    }
    set mean [expr {$total / [llength $sinks]}]
    set nearest ""
    foreach sink $sinks {
        lassign $sink pin sink_early sink_late
        set offset [expr {abs(($sink_early + $sink_late) / 2 - $mean)}]
        if {$nearest eq "" || $offset < $nearest} {
            set nearest $offset
            set reference [get_full_name $pin]
            set early $sink_early
            set late $sink_late
        }
    }
    puts [format "flat timing: mean clock arrival in u_engine0 %.4f ps over %d registers" $mean [llength $sinks]]
}
puts [format "flat timing: top flip-flops clocked at %.4f ps early and %.4f ps late, from %s" $early $late $reference]
set_clock_latency -min $early $top_clock_pins
set_clock_latency -max $late $top_clock_pins

# Annotation
report_parasitic_annotation

# Worst path of each endpoint, in ps, written as kind, side, engine, key,
# slack, startpoint and endpoint
set result [open $::env(RESULT) w]
puts $result [join [list latency - - $reference [format %.4f $early] [format %.4f $late]] \t]
proc paths {side args} {
    return [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args]
}

proc engine_of {name} {
    if {[regexp {^(u_engine\d)/} $name -> engine]} {
        return $engine
    }
    return ""
}

proc emit {kind side engine key end} {
    puts $::result [join [list $kind $side $engine $key [format %.4f [expr {[$end slack] * 1e12}]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
}

foreach side {max min} {
    # Inside the engines
    if {!$views} {
        foreach end [paths $side -from $engine_clock_pins] {
            set engine [engine_of [get_full_name [$end pin]]]
            if {$engine eq ""} continue
            emit internal $side $engine - $end
        }
    }

    # From a top flip-flop into an engine, keyed by the port that it drives.
    # A port can reach many registers, and the worst path of each endpoint
    # may start at another port, so each flip-flop is searched on its own.
    foreach pin $top_clock_pins {
        if {![regexp {^launch\d_(\w+)/} [get_full_name $pin] -> key]} continue
        set worst ""
        foreach end [paths $side -from $pin] {
            if {[engine_of [get_full_name [$end pin]]] eq ""} continue
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst ne ""} {
            emit input $side [engine_of [get_full_name [$worst pin]]] $key $worst
        }
    }

    # From an engine into a top flip-flop
    set capture_pins [get_pins capture*/D]
    foreach end [paths $side -to $capture_pins] {
        regexp {^capture(\d)_(\w+)/D$} [get_full_name [$end pin]] -> index key
        emit output $side u_engine$index $key $end
    }
}
close $result

# Summary
foreach side {max min} {
    report_worst_slack -$side -digits 4
}
puts "flat timing: $mode $corner [expr {$views ? "views" : "netlists"}] written to $::env(RESULT)"
