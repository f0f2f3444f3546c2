# Clock arrival and skew of core_clk per unit, one corner per session
# (openroad; ODB, CORNER of SS, TT or FF, SPEF and optionally SDC from the environment)

foreach name {ODB CORNER SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_tree_report: $name is not set"
    }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    error "clock_tree_report: CORNER must be SS, TT or FF, not $corner"
}
set sdc [file rootname $::env(ODB)].sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
}
foreach file [list $::env(ODB) $sdc $::env(SPEF)] {
    if {![file isfile $file]} {
        error "clock_tree_report: no $file"
    }
}

# Liberty of the corner: the platform's list for it (SS is WC, FF is BC and
# TT is TC), in the threshold flavours that the flow uses
set project [file normalize [file join [file dirname [info script]] ..]]
set config [open $project/flow/config.mk]
set found [regexp -line {^export ASAP7_USE_VT\s*=\s*(.*)$} [read $config] -> flavours]
close $config
if {!$found} {
    error "clock_tree_report: flow/config.mk sets no ASAP7_USE_VT"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set config [open $platform/config.mk]
set text [string map [list "\\\n" " "] [read $config]]
close $config
set list_name [dict get {SS WC FF BC TT TC} $corner]_NLDM_LIB_FILES_T
if {![regexp -line "^export $list_name\\s*=\\s*(.*)\$" $text -> templates]} {
    error "clock_tree_report: the platform has no $list_name"
}
suppress_message STA 1212
foreach flavour $flavours {
    foreach template $templates {
        read_liberty [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDERVT $flavour] $template]
    }
}

# The macro has only a typical view, which the SDC scales
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(ODB)
read_sdc $sdc
if {[llength [get_clocks -quiet core_clk]] != 1} {
    error "clock_tree_report: $sdc defines no core_clk"
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]

# Every loaded net must have parasitics. Spare record bits, the tree's dummy
# loads and unread macro outputs drive nothing and have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "clock_tree_report: cannot read the parasitic annotation report:\n$annotation"
}
set listed 0
set loaded {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    incr listed
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    } else {
        set net [[$block findBTerm $name] getNet]
    }
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {$loads > 0} {
        lappend loaded $name
    }
}
if {$listed != $unannotated + $partial || [llength $loaded] > 0} {
    error "clock_tree_report: $::env(SPEF) leaves $unannotated drivers without parasitics and $partial in part,\
        [llength $loaded] of them loaded ([lrange $loaded 0 2] ...)"
}

# Sinks: register clock pins, and every clock pin of the macros
set sinks [lmap pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set pin
}]
set register_count [llength $sinks]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin clocks] ne ""} {
            lappend sinks $pin
        }
    }
}

# Arrival and distance to the driving clock cell, per sink
# A sink's arrival is the mean of its early and late arrival (5% OCV), as
# sign-off takes it, so that the block's register skew compares with
# sign-off's own figure.
set arrival [dict create]
set distance [dict create]
set driver [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock_tree_report: no arrival of core_clk at $name"
    }
    dict set arrival $name [expr {($early + $late) / 2}]

    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set source ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set source $candidate
        }
    }
    if {$source eq ""} {
        error "clock_tree_report: no cell drives [$net getName] at $name"
    }
    lassign [$iterm getAvgXY] ok x y
    lassign [$source getAvgXY] ok source_x source_y
    set microns [expr {double(abs($x - $source_x) + abs($y - $source_y)) / [$block getDefUnits]}]
    dict set distance $name $microns
    dict set driver $name [string map {\\ {}} [[$source getInst] getName]]
}

# Units by instance name
set units {
    {lane 0}              {g_lane[0].u_lane/}
    {lane 1}              {g_lane[1].u_lane/}
    {lane 2}              {g_lane[2].u_lane/}
    {flush}               u_flush/
    {egress, result FIFO} u_egress/
    {ingress 0}           u_ingress0/
    {ingress 1}           u_ingress1/
    {dispatch}            u_dispatch/
    {reset sync}          u_reset_sync/
}
set groups [dict create]
foreach pin [lrange $sinks 0 $register_count-1] {
    set name [get_full_name $pin]
    set unit other
    foreach {label prefix} $units {
        if {[string first $prefix $name] == 0} {
            set unit $label
            break
        }
    }
    dict lappend groups $unit $name
}
foreach pin [lrange $sinks $register_count end] {
    set name [get_full_name $pin]
    if {![regexp {^g_lane\[(\d)\]\.u_lane/} $name -> lane]} {
        error "clock_tree_report: macro $name is in no lane"
    }
    dict lappend groups "lane $lane macros" $name
}
foreach {label prefix} $units {
    if {![dict exists $groups $label]} {
        error "clock_tree_report: no register matches $prefix"
    }
}

# Table
proc row {label names} {
    set times [lmap name $names {dict get $::arrival $name}]
    set farthest [tcl::mathfunc::max {*}[lmap name $names {dict get $::distance $name}]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts [format "%-22s %6d %7.1f %7.1f %7.1f %7.1f %8.1f" \
        $label [llength $names] $low $high $mean [expr {$high - $low}] $farthest]
}

set registers [lmap pin [lrange $sinks 0 $register_count-1] {get_full_name $pin}]
puts ""
puts "core_clk at $corner: [file tail $::env(ODB)], [file tail $::env(SPEF)]"
puts "arrival at the clock pin in ps, distance to the driving clock cell in um"
puts [format "%-22s %6s %7s %7s %7s %7s %8s" unit sinks min max mean skew farthest]
foreach label [concat [dict keys $units] other {{lane 0 macros} {lane 1 macros} {lane 2 macros}}] {
    if {[dict exists $groups $label]} {
        row $label [dict get $groups $label]
    }
}
row "block, registers" $registers
row "block, with macros" [dict keys $arrival]

set far [lindex $registers 0]
foreach name $registers {
    if {[dict get $distance $name] > [dict get $distance $far]} {
        set far $name
    }
}
puts [format "farthest register: %s, %.1f um from %s" $far [dict get $distance $far] [dict get $driver $far]]
