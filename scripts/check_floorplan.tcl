# Floorplan and scan rules on a placed or final database (openroad, PLACED_ODB=path)

set project [file normalize [file join [file dirname [info script]] ..]]

# Flow settings from flow/config.mk, unless the environment gives them
set settings {}
set config [open $project/flow/config.mk]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {NOTCH_WIDTH_FRACTION NOTCH_HEIGHT_FRACTION SCAN_CHAINS UTILIZATION_TARGET} {
    if {![info exists ::env($name)]} {
        set ::env($name) [dict get $settings $name]
    }
}

source $project/flow/outline.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Open items
# A rule that fails on a database of this variant and stage may be listed in
# signoff/pending under floorplan_VARIANT_STAGE_RULE (the rule's words joined
# by underscores), and is then reported as open. A listed rule that passes
# fails, so that the row is removed.
set database [file normalize $::env(PLACED_ODB)]
set variant [file tail [file dirname [file dirname $database]]]
set stage [expr {[string match 6_final* [file tail $database]] ? "final" : "placed"}]
set pending {}
set pending_file [open $project/signoff/pending]
foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^(floorplan_\S+)\s+(.*)$} $line -> key reason]} {
        dict set pending $key $reason
    }
}
close $pending_file

set failures 0
set open_items 0
proc rule {name script} {
    set key floorplan_${::variant}_${::stage}_[string map {" " _} $name]
    set listed [dict exists $::pending $key]
    if {[catch {uplevel 1 $script} result]} {
        if {$listed} {
            puts "OPEN $name: $result (pending $key)"
            incr ::open_items
        } else {
            puts "FAIL $name: $result"
            incr ::failures
        }
    } elseif {$listed} {
        puts "FAIL $name: $result, but $key is still listed in signoff/pending"
        incr ::failures
    } else {
        puts "PASS $name: $result"
    }
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc covers {box x0 y0 x1 y1} {
    return [expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "$name is no metal layer"
    }
    return $number
}

set geometry [outline_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry notch] notch_x0 notch_y0 notch_x1 notch_y1
set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set inst
}]

rule "utilization" {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isPlaced] && [$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set notch_x0_core [expr {max($notch_x0, $core_x0)}]
    set notch_y0_core [expr {max($notch_y0, $core_y0)}]
    set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)
        - double($core_x1 - $notch_x0_core) * ($core_y1 - $notch_y0_core)}]
    set percent [expr {100.0 * $area / $core_area}]
    set target $::env(UTILIZATION_TARGET)
    set ceiling [expr {$target + 12}]
    if {$percent < $target - 2 || $percent > $ceiling} {
        error [format "%.1f%% of the L-shaped core, outside %d%% to %d%%" $percent [expr {$target - 2}] $ceiling]
    }
    format "%.1f%% of the L-shaped core (%.0f of %.0f um2; target %d%%)" $percent \
        [expr {$area / 1e6}] [expr {$core_area / 1e6}] $target
}

rule "slvt share" {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
            incr cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set percent [expr {100.0 * $slvt / $cells}]
    if {$percent > 32.0} {
        error [format "%.1f%% of %d cells are SLVT, above 32%%" $percent $cells]
    }
    format "%.1f%% of %d cells (limit 32%%)" $percent $cells
}

rule "notch empty" {
    set inside {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
            lappend inside [$inst getName]
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
            lappend inside "row [$row getName]"
        }
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[overlaps $box $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
                    lappend inside "[$net getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {[llength $inside]} {
        error "[llength $inside] objects in the notch, first [lrange $inside 0 4]"
    }
    format "no cell, row or grid in (%.2f %.2f) to (%.2f %.2f) um" [outline_microns $notch_x0] \
        [outline_microns $notch_y0] [outline_microns $notch_x1] [outline_microns $notch_y1]
}

rule "notch blockages" {
    set placement 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [$blockage getBBox] $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
            set placement 1
        }
    }
    if {!$placement} {
        error "no hard placement blockage covers the notch"
    }
    set missing {}
    for {set number 1} {$number <= 9} {incr number} {
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq "M$number"
                && [covers $box $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
                set found 1
            }
        }
        if {!$found} {
            lappend missing M$number
        }
    }
    if {[llength $missing]} {
        error "no routing blockage over the notch on $missing"
    }
    format "placement blockage and routing blockages on M1 to M9"
}

rule "pin sides" {
    set wrong {}
    set max_layer [layer_number [dict get $settings MAX_ROUTING_LAYER]]
    set counts {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            lappend wrong "$name has [llength $bpins] pins"
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[layer_number $layer] > $max_layer} {
            lappend wrong "$name on $layer"
        }
        switch -glob -- $name {
            in0_* {
                set side "notch west"
                set ok [expr {[$box xMax] == $notch_x0 && [$box yMin] >= $notch_y0 && [$box yMax] <= $die_y1}]
            }
            in1_* {
                set side "notch south"
                set ok [expr {[$box yMax] == $notch_y0 && [$box xMin] >= $notch_x0 && [$box xMax] <= $die_x1}]
            }
            res_* {
                set side west
                set ok [expr {[$box xMin] == $die_x0}]
            }
            core_clk - rst_n - scan_* {
                set side south
                set ok [expr {[$box yMin] == $die_y0}]
            }
            default {
                set side none
                set ok 0
            }
        }
        if {!$ok} {
            lappend wrong "$name not on the $side edge"
        }
        dict incr counts $side
    }
    if {[llength $wrong]} {
        error "[llength $wrong] misplaced, first [lrange $wrong 0 4]"
    }
    set text {}
    dict for {side count} $counts {
        lappend text "$count $side"
    }
    format "[join $text {, }], all on M1 to M$max_layer"
}

rule "macro orientation" {
    set lanes {}
    foreach inst $macros {
        lassign [lane_macro_index [$inst getName]] lane bank
        dict lappend lanes $lane $inst
    }
    set wrong {}
    dict for {lane insts} $lanes {
        if {[llength $insts] != 4} {
            lappend wrong "lane $lane has [llength $insts] macros"
        }
        set centre 0.0
        foreach inst $insts {
            set box [$inst getBBox]
            set centre [expr {$centre + ([$box xMin] + [$box xMax]) / 2.0 / [llength $insts]}]
        }
        foreach inst $insts {
            set box [$inst getBBox]
            switch -- [$inst getOrient] {
                R0 { set facing [expr {$centre > [$box xMax]}] }
                MY { set facing [expr {$centre < [$box xMin]}] }
                default { set facing 0 }
            }
            if {$facing} {
                lappend wrong "[$inst getName] ([$inst getOrient]) turns its pins away from the channel"
            }
        }
    }
    if {[llength $wrong]} {
        error [join $wrong "; "]
    }
    format "%d macros in %d lanes, pins toward each lane's channel" [llength $macros] [dict size $lanes]
}

rule "macro blocks" {
    set blocks {}
    foreach inst $macros {
        lassign [lane_macro_index [$inst getName]] lane bank
        set box [$inst getBBox]
        if {![dict exists $blocks $lane]} {
            dict set blocks $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [dict get $blocks $lane] x0 y0 x1 y1
        dict set blocks $lane [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set wrong {}
    set lanes [lsort -integer [dict keys $blocks]]
    foreach lane $lanes {
        foreach other $lanes {
            if {$other > $lane && [lindex [dict get $blocks $lane] 0] < [lindex [dict get $blocks $other] 2]
                && [lindex [dict get $blocks $other] 0] < [lindex [dict get $blocks $lane] 2]} {
                lappend wrong "lanes $lane and $other share an x range"
            }
        }
    }

    # Planned corners, within one track pitch of the core edge
    set near [outline_dbu 0.048]
    foreach lane $lanes {
        lassign [dict get $blocks $lane] x0 y0 x1 y1
        switch -- $lane {
            0 { set ok [expr {$x0 - $core_x0 <= $near && $core_y1 - $y1 <= $near}] }
            1 { set ok [expr {$y0 - $core_y0 <= $near && $x1 <= $notch_x0}] }
            2 { set ok [expr {$y0 - $core_y0 <= $near && $x0 >= $notch_x0 && $y1 <= $notch_y0}] }
            default { set ok 0 }
        }
        if {!$ok} {
            lappend wrong "lane $lane's block is not where the floorplan puts it"
        }
    }

    # Manufacturing grid and pin tracks
    set grid [$tech getManufacturingGrid]
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [macro_track_residue [$inst getOrient]] x_residue x_pitch y_residue y_pitch
        if {[$box xMin] % $grid || [$box yMin] % $grid
            || ([$box xMin] - $x_residue) % $x_pitch || ([$box yMin] - $y_residue) % $y_pitch} {
            lappend wrong "[$inst getName] is off the pin tracks"
        }
    }
    if {[llength $wrong]} {
        error [join $wrong "; "]
    }
    set text [lmap lane $lanes {
        lassign [dict get $blocks $lane] x0 y0 x1 y1
        format "lane %d x %.1f to %.1f" $lane [outline_microns $x0] [outline_microns $x1]
    }]
    format "[join $text {, }]; on grid and tracks"
}

rule "routing layers" {
    set min_layer [dict get $settings MIN_ROUTING_LAYER]
    set max_layer [dict get $settings MAX_ROUTING_LAYER]
    set clock_layer [dict get $settings MIN_CLK_ROUTING_LAYER]
    if {[layer_number $max_layer] > 7} {
        error "MAX_ROUTING_LAYER is $max_layer"
    }
    if {[layer_number $min_layer] < 2 || [layer_number $clock_layer] < [layer_number $min_layer]} {
        error "signals from $min_layer, clocks from $clock_layer"
    }
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict set supply_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    if {[lsort [dict keys $supply_layers]] ne {M8 M9}} {
        error "supply pins on [lsort [dict keys $supply_layers]], not M8 and M9"
    }
    format "signals on $min_layer to $max_layer (clocks from $clock_layer), supply pins on M8 and M9"
}

# Frozen references
# Pins, macros and the whole supply grid are final once the design is placed,
# and every revision must keep them as the signed-off base has them.
set reference_procs_only 1
source $project/scripts/write_references.tcl

proc compare_reference {file prefixes rows} {
    set path $::project/signoff/reference/$file
    set in [open $path]
    set expected {}
    foreach line [split [read $in] "\n"] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        if {![llength $prefixes] || [lindex [split $line " "] 0] in $prefixes} {
            dict incr expected $line
        }
    }
    close $in
    if {![dict size $expected]} {
        error "signoff/reference/$file holds no rows to compare"
    }
    set found {}
    foreach row $rows {
        dict incr found $row
    }
    set missing [lmap row [dict keys $expected] {
        if {[dict exists $found $row] && [dict get $found $row] == [dict get $expected $row]} continue
        set row
    }]
    set added [lmap row [dict keys $found] {
        if {[dict exists $expected $row] && [dict get $expected $row] == [dict get $found $row]} continue
        set row
    }]
    if {[llength $missing] || [llength $added]} {
        error "differs from signoff/reference/$file: [llength $missing] rows missing, first\
            {[join [lrange $missing 0 2] {; }]}; [llength $added] rows new, first {[join [lrange $added 0 2] {; }]}"
    }
    return [llength $rows]
}

rule "pin order" {
    set count [compare_reference pin_order.csv {} [concat [list $reference_pin_header] [reference_pin_rows $block]]]
    format "%d pin shapes, supply straps included, as in signoff/reference/pin_order.csv" [expr {$count - 1}]
}

rule "outline and macros" {
    set count [compare_reference supply_and_macros.txt {outline macro} [reference_macro_rows $block]]
    format "die, core and %d macros as in signoff/reference/supply_and_macros.txt" [expr {$count - 2}]
}

rule "supply grid" {
    set count [compare_reference supply_and_macros.txt {supply} [reference_supply_rows $block]]
    format "VDD and VSS wires and vias on M1 to M9 in %d rows as in signoff/reference/supply_and_macros.txt" $count
}

# Scan tracing passes buffers and inverters, which the flow may add
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan flip-flops (by SI) and scan outputs that a net reaches
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
    }
    return $found
}

proc driven_from_port {iterm port_name} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port_name} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return 0
        }
        set net [[lindex [lmap input [[$driver getInst] getITerms] {
            if {![$input isInputSignal]} continue
            set input
        }] 0] getNet]
    }
    return 0
}

rule "scan chains" {
    set chains $::env(SCAN_CHAINS)
    set scan_flops [lmap inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set inst
    }]
    if {![llength $scan_flops]} {
        error "no scan flip-flops"
    }
    set lengths {}
    set visited {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            error "no port scan_in\[$chain\]"
        }
        set net [$port getNet]
        set length 0
        set last ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                error "chain $chain branches or breaks after $length elements"
            }
            lassign [lindex $loads 0] kind load
            if {$kind eq "port"} {
                if {[$load getName] ne "scan_out\[$chain\]"} {
                    error "chain $chain ends at [$load getName]"
                }
                break
            }
            if {[dict exists $visited [$load getName]]} {
                error "[$load getName] is in two chains or a loop"
            }
            dict set visited [$load getName] 1
            set last $load
            incr length
            set net [[$load findITerm QN] getNet]
        }
        if {[driven_from_port [$last findITerm D] rst_n]} {
            error "chain $chain ends on the reset synchronizer's first stage [$last getName]"
        }
        lappend lengths $length
    }
    if {[dict size $visited] != [llength $scan_flops]} {
        error "[expr {[llength $scan_flops] - [dict size $visited]}] scan flip-flops outside the chains"
    }
    set off_enable 0
    foreach inst $scan_flops {
        if {![driven_from_port [$inst findITerm SE] scan_en]} {
            incr off_enable
        }
    }
    if {$off_enable} {
        error "$off_enable scan flip-flops without SE from scan_en"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > 1.10 * $shortest} {
        error "lengths $lengths differ by more than 10%"
    }
    format "%d chains of %d to %d flip-flops, SE from scan_en" $chains $shortest $longest
}

if {$failures} {
    puts "check_floorplan: $failures rules failed"
    exit 1
}
if {$open_items} {
    puts "check_floorplan: $open_items rules open, every other rule passed"
} else {
    puts "check_floorplan: all rules passed"
}
exit 0
