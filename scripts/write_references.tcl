# Frozen floorplan references from a final database
# (openroad, FINAL_ODB=path, REFERENCE_DIR=folder, default signoff/reference,
# REFERENCE_RUN=name of the run for the header)

proc reference_um {block value} {
    return [format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}

# Lower-left corner {x y} of the notch: the hard placement blockage that
# reaches the die's north-east corner
proc reference_notch {block} {
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            return [list [$box xMin] [$box yMin]]
        }
    }
    error "no placement blockage marks the notch"
}

# Pin order
set reference_pin_header "edge,order,pin,direction,layer,x_um,y_um,width_um,height_um"

# One row for each pin shape: edge, place along the edge (from the south or
# west end, counting from 1), name, direction, layer, centre and size in um.
# Supply straps do not touch an edge and are listed as edge "core".
proc reference_pin_rows {block} {
    set die [$block getDieArea]
    lassign [reference_notch $block] notch_x notch_y
    set edges {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] == [$die xMin]} {
                    set edge west
                } elseif {[$box yMin] == [$die yMin]} {
                    set edge south
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge east
                } elseif {[$box yMax] == [$die yMax]} {
                    set edge north
                } elseif {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
                    set edge notch_west
                } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
                    set edge notch_south
                } else {
                    set edge core
                }
                if {$edge in {south north notch_south} || ($edge eq "core" && [$box getDX] < [$box getDY])} {
                    set along [$box xMin]
                } else {
                    set along [$box yMin]
                }
                dict lappend edges $edge [list [[$box getTechLayer] getName] $along [$bterm getName] $bterm $box]
            }
        }
    }

    set rows {}
    foreach edge {west south east north notch_west notch_south core} {
        if {![dict exists $edges $edge]} {
            continue
        }
        set order 0
        set shapes [lsort -dictionary -index 2 [dict get $edges $edge]]
        foreach shape [lsort -dictionary -index 0 [lsort -real -index 1 $shapes]] {
            lassign $shape layer along name bterm box
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            incr order
            lappend rows [join [list $edge $order $name [$bterm getIoType] $layer \
                [reference_um $block $x] [reference_um $block $y] \
                [reference_um $block [$box getDX]] [reference_um $block [$box getDY]]] ,]
        }
    }
    return $rows
}

# Split sorted integers into arithmetic runs {start step count}
proc reference_runs {values} {
    set runs {}
    set count [llength $values]
    set index 0
    while {$index < $count} {
        set start [lindex $values $index]
        if {$index + 1 == $count} {
            lappend runs [list $start 0 1]
            break
        }
        set step [expr {[lindex $values $index+1] - $start}]
        set last [expr {$index + 1}]
        while {$last + 1 < $count && [lindex $values $last+1] - [lindex $values $last] == $step} {
            incr last
        }
        lappend runs [list $start $step [expr {$last - $index + 1}]]
        set index [expr {$last + 1}]
    }
    return $runs
}

# Supply wires and vias
# The grid holds about 69,000 shapes, so shapes of one kind and size are
# folded into regular arrays. A row reads: net, layer and shape type (or
# "via" and the via's name), width and height, then x, x step, x count,
# y, y step, y count of the wires' lower-left corners or the vias' origins.
# The folding depends only on the set of shapes, so equal grids give equal rows.
proc reference_supply_rows {block} {
    set groups {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set key [list supply [$net getName] via [$via getName] - -]
                    lassign [$box getViaXY] x y
                } else {
                    set key [list supply [$net getName] [[$box getTechLayer] getName] [$box getWireShapeType] \
                        [reference_um $block [$box getDX]] [reference_um $block [$box getDY]]]
                    set x [$box xMin]
                    set y [$box yMin]
                }
                dict lappend groups $key $x $y
            }
        }
    }

    set rows {}
    dict for {key points} $groups {
        set columns {}
        foreach {x y} $points {
            dict lappend columns $x $y
        }
        set patterns {}
        dict for {x ys} $columns {
            dict lappend patterns [reference_runs [lsort -integer $ys]] $x
        }
        dict for {y_runs xs} $patterns {
            foreach x_run [reference_runs [lsort -integer $xs]] {
                lassign $x_run x x_step x_count
                foreach y_run $y_runs {
                    lassign $y_run y y_step y_count
                    lappend rows [join [concat $key [list [reference_um $block $x] [reference_um $block $x_step] \
                        $x_count [reference_um $block $y] [reference_um $block $y_step] $y_count]]]
                }
            }
        }
    }
    return [lsort -dictionary $rows]
}

# Die, core and macros
proc reference_macro_rows {block} {
    set rows {}
    foreach name {die core} box [list [$block getDieArea] [$block getCoreArea]] {
        lappend rows [join [list outline $name [reference_um $block [$box xMin]] [reference_um $block [$box yMin]] \
            [reference_um $block [$box xMax]] [reference_um $block [$box yMax]]]]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lassign [$inst getLocation] x y
            lappend rows [join [list macro [$inst getName] [$master getName] \
                [reference_um $block $x] [reference_um $block $y] [$inst getOrient] [$inst getPlacementStatus]]]
        }
    }
    return [lsort -dictionary $rows]
}

# The floorplan check sources this file for the procedures alone
if {[info exists ::reference_procs_only]} {
    return
}

set project [file normalize [file join [file dirname [info script]] ..]]
set database [file normalize $::env(FINAL_ODB)]
set folder $project/signoff/reference
if {[info exists ::env(REFERENCE_DIR)]} {
    set folder [file normalize $::env(REFERENCE_DIR)]
}
file mkdir $folder
read_db $database
set block [ord::get_db_block]
# REFERENCE_RUN names the run in the header, since the path is a scratch one
if {[info exists ::env(REFERENCE_RUN)]} {
    set source "# scripts/write_references.tcl from the final database of $::env(REFERENCE_RUN)"
} else {
    set source "# scripts/write_references.tcl from $database"
}

set out [open $folder/pin_order.csv w]
puts $out $source
puts $out $reference_pin_header
puts $out [join [reference_pin_rows $block] "\n"]
close $out

set supply [reference_supply_rows $block]
set macros [reference_macro_rows $block]
set shapes 0
foreach row $supply {
    incr shapes [expr {[lindex $row 8] * [lindex $row 11]}]
}
set out [open $folder/supply_and_macros.txt w]
puts $out $source
puts $out "# outline: die or core, x0 y0 x1 y1"
puts $out "# macro: instance, master, x y of its lower-left corner, orientation, status"
puts $out "# supply: net, layer and shape type or via and its name, width height, x x_step x_count y y_step y_count"
puts $out "# $shapes supply shapes in [llength $supply] rows"
puts $out [join [concat $macros $supply] "\n"]
close $out
puts "write_references: [llength [reference_pin_rows $block]] pin shapes, [llength $macros] outline and macro rows,\
    $shapes supply shapes in [llength $supply] rows, in $folder"
