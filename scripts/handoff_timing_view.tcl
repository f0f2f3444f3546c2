# Setup and hold Liberty views of the block at one corner, from the final database

foreach name {FINAL_ODB SPEF CORNER LIB_FILES MODE_SDC SETUP_LIBERTY HOLD_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_timing_view.tcl: $name is not set"
    }
}
set roles {SS slow TT typical FF fast}
set corner $::env(CORNER)
if {![dict exists $roles $corner]} {
    error "handoff_timing_view.tcl: CORNER is $corner, not one of [dict keys $roles]"
}
set mode [file rootname [file tail $::env(MODE_SDC)]]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "unnamed"}]

# Libraries and layout, one corner in the session as in sign-off
suppress_message STA 1212
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(FINAL_ODB)

# The clock tree builder escapes the slashes in names under a kept module,
# and sign-off's extraction writes them plain
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

proc read_parasitics {file} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    read_spef $file
    sta::set_path_divider /
}
read_parasitics $::env(SPEF)

# Mode constraints with sign-off's variables for this corner. The port
# budgets and drivers are left out, because each port is measured from the
# clock edge at the port and the top times its own drivers.
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner] SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set port_commands {set_driving_cell set_input_delay set_output_delay}
foreach command $port_commands {
    rename $command sdc_$command
    proc $command {args} {}
}
source $::env(MODE_SDC)
foreach command $port_commands {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Ports
set clock_port core_clk
if {[llength [all_clocks]] != 1} {
    error "handoff_timing_view.tcl: $mode has [llength [all_clocks]] clocks, and a view holds one"
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set supplies {}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [$bterm getSigType]
    } elseif {$name eq $clock_port} {
        continue
    } elseif {[get_property $port direction] eq "input"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}

# Every input switches at the clock edge and every output is captured at it,
# with no uncertainty, so that a slack at a port is a margin of the block
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock [get_ports $inputs]
set_output_delay 0 -clock $clock [get_ports $outputs]

# Read again, as sign-off does: the SDC's arrival search kept the nets'
# reduced models from before the port loads
read_parasitics $::env(SPEF)

# Block slack with sign-off's budgets gone, for the log
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Input loads. Late paths see the whole net, wire included. A top driver
# sees less than that through the wire's resistance, and never less than
# the near capacitance of the net's pi model, which early paths take so
# that the hold view stays on the safe side for every driver.
set scene [sta::cmd_scene]
foreach port [concat $clock_port $inputs] {
    set pin [sta::get_port_pin [get_ports $port]]
    set total [expr {[[[$pin term] net] capacitance $scene max] * 1e15}]
    foreach rf {rise fall} {
        set near $total
        set model [sta::find_pi_elmore $pin $rf min]
        if {[llength $model] == 3} {
            set near [expr {min($total, [lindex $model 0] * 1e15)}]
        }
        dict set capacitances $port $rf [list $near $total]
    }
}
set die [$block getDieArea]
set area [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]

# A path from an input to an output would need an arc of its own
set through [sta::find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs] -path_delay max -group_path_count 1]
if {[llength $through]} {
    error "handoff_timing_view.tcl: [get_full_name [get_property [lindex $through 0] startpoint]] reaches an output without a register"
}

# Table axes, in ps and fF. The clock axis is the transition at core_clk,
# the data axis that at an input, and the load that on an output.
set clock_slews {5 20 40 80}
set data_slews {5 15 30 60 120}
set loads {0.5 2 5 10 20 40}

# Appends to a list in a nested dictionary
proc push {name keys value} {
    upvar 1 $name data
    set values {}
    if {[dict exists $data {*}$keys]} {
        set values [dict get $data {*}$keys]
    }
    lappend values $value
    dict set data {*}$keys $values
}

proc slack {port property} {
    set value [get_property [get_ports $port] $property]
    if {abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Measurement. A setup margin is the period less the worst slack of the
# paths from the input, and a hold margin the worst hold slack negated.
# A clock-to-output figure is the output's arrival, late for the setup view
# and early for the hold view.
set margins {}
set arrivals {}
set insertion {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clock_port]

    foreach data_slew $data_slews {
        set_input_transition $data_slew [get_ports $inputs]
        foreach port $inputs {
            foreach rf {rise fall} {
                set setup [slack $port slack_max_$rf]
                set hold [slack $port slack_min_$rf]
                push margins [list $port setup $rf] [expr {$setup eq "" ? "" : $period - $setup}]
                push margins [list $port hold $rf] [expr {$hold eq "" ? "" : -$hold}]
            }
        }
    }

    # The load is timed right only once the parasitics are read again
    foreach load $loads {
        set_load $load [get_ports $outputs]
        read_parasitics $::env(SPEF)
        foreach port $outputs {
            foreach rf {rise fall} {
                set late [slack $port slack_max_$rf]
                set early [slack $port slack_min_$rf]
                if {$late eq "" || $early eq ""} {
                    error "handoff_timing_view.tcl: $port has no clocked path"
                }
                push arrivals [list $port late $rf delay] [expr {$period - $late}]
                push arrivals [list $port early $rf delay] $early
                push arrivals [list $port late $rf slew] [get_property [get_ports $port] slew_max_$rf]
                push arrivals [list $port early $rf slew] [get_property [get_ports $port] slew_min_$rf]
            }
        }
    }

    # Insertion of the block's own tree, earliest and latest register
    foreach rf {rise fall} {
        set edge [sta::time_sta_ui [$clock time $rf]]
        set early {}
        set late {}
        foreach pin [all_registers -clock_pins] {
            lappend early [expr {[get_property $pin arrival_min_$rf] - $edge}]
            lappend late [expr {[get_property $pin arrival_max_$rf] - $edge}]
        }
        push insertion [list min $rf] [tcl::mathfunc::min {*}$early]
        push insertion [list max $rf] [tcl::mathfunc::max {*}$late]
    }
}

# An input has a check where the first point finds one, and must then have
# it at every point. A port under case analysis (scan_en) has none, though
# its slack can read 0 just after the parasitics are read again.
dict for {port checks} $margins {
    dict for {check arcs} $checks {
        dict for {rf values} $arcs {
            if {[lindex $values 0] eq ""} {
                dict unset margins $port $check $rf
            } elseif {"" in $values} {
                error "handoff_timing_view.tcl: $port loses its $check path at some transitions"
            }
        }
        if {![dict size [dict get $margins $port $check]]} {
            dict unset margins $port $check
        }
    }
}

# Library header figures of this corner's standard cells
set first_library [lindex $::env(LIB_FILES) 0]
set header_text [exec sh -c "zcat -f $first_library | head -400"]
foreach key {nom_voltage nom_temperature nom_process} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $header_text -> value]} {
        error "handoff_timing_view.tcl: no $key in $first_library"
    }
    set nominal($key) $value
}

# Bus widths from the port names
set buses {}
foreach port [concat $inputs $outputs] {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
        dict lappend buses $bus $bit
    }
}

proc axis {values} {
    return "\"[join [lmap value $values { format %.4f $value }] {, }]\""
}

# One row for each clock transition, or one row in all for a table over
# the clock transition alone
proc table {group template values} {
    set columns [expr {[llength $values] / [llength $::clock_slews]}]
    if {$columns == 1} {
        set columns [llength $values]
    }
    set rows {}
    for {set start 0} {$start < [llength $values]} {incr start $columns} {
        set row [lrange $values $start [expr {$start + $columns - 1}]]
        lappend rows "\"[join [lmap value $row { format %.4f $value }] {, }]\""
    }
    return "$group ($template) {\n  values ( \\\n    [join $rows ", \\\n    "] );\n}"
}

proc indent {text depth} {
    set pad [string repeat "  " $depth]
    return [join [lmap line [split $text \n] { string cat $pad $line }] \n]
}

# The range's lower end is the load of early paths, as in the cells' own views
proc capacitance {port} {
    set lines {}
    foreach rf {rise fall} {
        lassign [dict get $::capacitances $port $rf] low high
        if {$rf eq "rise"} {
            lappend lines [format "capacitance : %.4f ;" $high]
        }
        lappend lines [format "%s_capacitance : %.4f ;" $rf $high]
        lappend lines [format "%s_capacitance_range (%.4f, %.4f) ;" $rf $low $high]
    }
    return $lines
}

proc pin_group {port side} {
    set lines {}
    if {[lsearch -exact $::inputs $port] >= 0} {
        lappend lines "direction : input ;"
        lappend lines {*}[capacitance $port]
        if {[dict exists $::margins $port]} {
            foreach {check type} {setup setup_rising hold hold_rising} {
                if {![dict exists $::margins $port $check]} continue
                set arcs [dict get $::margins $port $check]
                lappend lines "timing () {"
                lappend lines "  related_pin : \"$::clock_port\" ;"
                lappend lines "  timing_type : $type ;"
                foreach rf {rise fall} {
                    if {[dict exists $arcs $rf]} {
                        lappend lines [indent [table ${rf}_constraint check_template [dict get $arcs $rf]] 1]
                    }
                }
                lappend lines "}"
            }
        }
    } else {
        lappend lines "direction : output ;"
        set arcs [dict get $::arrivals $port $side]
        lappend lines "timing () {"
        lappend lines "  related_pin : \"$::clock_port\" ;"
        lappend lines "  timing_type : rising_edge ;"
        foreach rf {rise fall} {
            lappend lines [indent [table cell_$rf delay_template [dict get $arcs $rf delay]] 1]
            lappend lines [indent [table ${rf}_transition delay_template [dict get $arcs $rf slew]] 1]
        }
        lappend lines "}"
    }
    return "pin ($port) {\n[indent [join $lines \n] 1]\n}"
}

proc write_view {file side check} {
    global corner mode revision nominal buses supplies clock_port clock_slews data_slews loads
    set library pukeko_agg_${mode}_${corner}_$check
    set lines {}
    lappend lines "/*"
    lappend lines " * Pukeko-AGG $check view, mode $mode, corner $corner, revision $revision."
    lappend lines " *"
    lappend lines " * Measured on the final database with sign-off's $corner extraction and"
    lappend lines " * OCV. Setup checks take late data against the early clock, hold checks"
    lappend lines " * early data against the late clock, and clock-to-output is the $side"
    lappend lines " * arrival at the port. Every arc counts from $clock_port and includes"
    lappend lines " * the block's clock tree. Read it for [expr {$check eq "setup" ? "late (max)" : "early (min)"}] analysis, and"
    lappend lines " * give the cell no derate, since the OCV is already in its arcs."
    lappend lines " */"
    lappend lines "library ($library) {"

    set body {}
    lappend body "delay_model : table_lookup ;"
    lappend body "time_unit : \"1ps\" ;"
    lappend body "voltage_unit : \"1V\" ;"
    lappend body "current_unit : \"1mA\" ;"
    lappend body "pulling_resistance_unit : \"1kohm\" ;"
    lappend body "leakage_power_unit : \"1pW\" ;"
    lappend body "capacitive_load_unit (1, ff) ;"
    foreach rf {rise fall} {
        lappend body "input_threshold_pct_$rf : 50 ;"
        lappend body "output_threshold_pct_$rf : 50 ;"
        lappend body "slew_lower_threshold_pct_$rf : 10 ;"
        lappend body "slew_upper_threshold_pct_$rf : 90 ;"
    }
    lappend body "slew_derate_from_library : 1.0 ;"
    lappend body "nom_process : $nominal(nom_process) ;"
    lappend body "nom_voltage : $nominal(nom_voltage) ;"
    lappend body "nom_temperature : $nominal(nom_temperature) ;"
    lappend body "voltage_map (VDD, $nominal(nom_voltage)) ;"
    lappend body "voltage_map (VSS, 0) ;"
    lappend body "lu_table_template (check_template) {\n  variable_1 : related_pin_transition ;\n  variable_2 : constrained_pin_transition ;\n  index_1 ([axis $clock_slews]) ;\n  index_2 ([axis $data_slews]) ;\n}"
    lappend body "lu_table_template (delay_template) {\n  variable_1 : input_net_transition ;\n  variable_2 : total_output_net_capacitance ;\n  index_1 ([axis $clock_slews]) ;\n  index_2 ([axis $loads]) ;\n}"
    lappend body "lu_table_template (tree_template) {\n  variable_1 : input_net_transition ;\n  index_1 ([axis $clock_slews]) ;\n}"
    foreach width [lsort -unique -integer [lmap {bus bits} $buses { llength $bits }]] {
        lappend body "type (bus_$width) {\n  base_type : array ;\n  data_type : bit ;\n  bit_width : $width ;\n  bit_from : [expr {$width - 1}] ;\n  bit_to : 0 ;\n  downto : true ;\n}"
    }

    set cell {}
    lappend cell [format "area : %.4f ;" $::area]
    lappend cell "is_macro_cell : true ;"
    lappend cell "dont_touch : true ;"
    lappend cell "dont_use : true ;"
    dict for {name type} $supplies {
        set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        lappend cell "pg_pin ($name) {\n  voltage_name : $name ;\n  pg_type : $kind ;\n}"
    }

    set clock_lines {}
    lappend clock_lines "direction : input ;"
    lappend clock_lines "clock : true ;"
    lappend clock_lines {*}[capacitance $clock_port]
    foreach bound {min max} {
        lappend clock_lines "timing () {"
        lappend clock_lines "  timing_type : ${bound}_clock_tree_path ;"
        lappend clock_lines "  timing_sense : positive_unate ;"
        foreach rf {rise fall} {
            lappend clock_lines [indent [table cell_$rf tree_template [dict get $::insertion $bound $rf]] 1]
        }
        lappend clock_lines "}"
    }
    lappend cell "pin ($clock_port) {\n[indent [join $clock_lines \n] 1]\n}"

    foreach port [concat $::inputs $::outputs] {
        if {![regexp {\[} $port]} {
            lappend cell [pin_group $port $side]
        }
    }
    dict for {bus bits} $buses {
        set direction [expr {[lsearch -exact $::inputs "$bus\[0\]"] >= 0 ? "input" : "output"}]
        set members [lmap bit [lsort -integer $bits] { pin_group "$bus\[$bit\]" $side }]
        lappend cell "bus ($bus) {\n  bus_type : bus_[llength $bits] ;\n  direction : $direction ;\n[indent [join $members \n] 1]\n}"
    }
    lappend body "cell (pukeko_agg) {\n[indent [join $cell \n] 1]\n}"
    lappend lines [indent [join $body \n] 1]
    lappend lines "}"

    set output [open $file w]
    puts $output [join $lines \n]
    close $output
}

write_view $::env(SETUP_LIBERTY) late setup
write_view $::env(HOLD_LIBERTY) early hold
puts "timing views: $corner written to $::env(SETUP_LIBERTY) and $::env(HOLD_LIBERTY)"
