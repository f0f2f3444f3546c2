# Wiring of listed nets taken from a DEF into the open database
#
# metal_wires_import DEF NAMES: for each net in NAMES (database names), its
# regular wiring in DEF's NETS section replaces the net's wire in the
# current block. Paths, points with their extensions, vias (technology or
# block vias of the same name) and RECT patches are kept. A net with a
# non-default rule (the clock tree's) gets that rule's layer rule on each
# path, and on a path marked TAPER the default rule, as the DEF says; the
# net's own rule must be the one the DEF names. A statement that this reader
# does not know stops it. Returns the number of shapes written.

proc metal_wires_entries {def_file names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set in_nets 0
    set current ""
    set entries [dict create]
    set file [open $def_file]
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {!$in_nets} {
            if {[lindex $words 0] eq "NETS"} {
                set in_nets 1
            }
            continue
        }
        if {[lindex $words 0] eq "END" && [lindex $words 1] eq "NETS"} {
            break
        }
        if {[lindex $words 0] eq "-"} {
            set current [lindex $words 1]
            if {![dict exists $wanted $current]} {
                set current ""
            } else {
                dict set entries $current {}
            }
        }
        if {$current ne ""} {
            dict lappend entries $current {*}$words
            if {[lindex $words end] eq ";"} {
                set current ""
            }
        }
    }
    close $file
    foreach name $names {
        if {![dict exists $entries $name]} {
            error "metal_wires: net $name is not in $def_file"
        }
    }
    return $entries
}

proc metal_wires_import {def_file names} {
    set block [ord::get_db_block]
    set tech [[$block getDb] getTech]
    set shapes 0
    dict for {name words} [metal_wires_entries $def_file $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "metal_wires: no net $name in the database"
        }
        # the net's non-default rule, if the DEF names one
        set rule_name ""
        set at [lsearch -exact $words NONDEFAULTRULE]
        if {$at >= 0} {
            set rule_name [lindex $words [expr {$at + 1}]]
        }
        set ndr [$net getNonDefaultRule]
        if {($ndr eq "NULL" && $rule_name ne "") || ($ndr ne "NULL" && [$ndr getName] ne $rule_name)} {
            error "metal_wires: net $name: the database's non-default rule differs from the DEF's ($rule_name)"
        }
        # the statements after ROUTED, each NEW a path of its own
        set paths {}
        set path {}
        set routing 0
        foreach word $words {
            if {$word eq "ROUTED"} {
                set routing 1
                continue
            }
            if {!$routing} continue
            if {$word eq "NEW" || $word eq "+" || $word eq ";"} {
                if {[llength $path]} {
                    lappend paths $path
                }
                set path {}
                if {$word ne "NEW"} {
                    set routing 0
                }
                continue
            }
            lappend path $word
        }
        if {![llength $paths]} {
            error "metal_wires: net $name has no regular wiring in $def_file"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach path $paths {
            set layer [$tech findLayer [lindex $path 0]]
            if {$layer eq "NULL"} {
                error "metal_wires: net $name: unknown layer [lindex $path 0]"
            }
            set i 1
            if {[lindex $path 1] eq "TAPER" || $ndr eq "NULL"} {
                $encoder newPath $layer ROUTED
                if {[lindex $path 1] eq "TAPER"} {
                    set i 2
                }
            } else {
                set layer_rule [$ndr getLayerRule $layer]
                if {$layer_rule eq "NULL"} {
                    error "metal_wires: net $name: rule $rule_name has no rule for [lindex $path 0]"
                }
                $encoder newPath $layer ROUTED $layer_rule
            }
            set x ""
            set y ""
            while {$i < [llength $path]} {
                set word [lindex $path $i]
                if {$word eq "("} {
                    set close [lsearch -start $i $path ")"]
                    set point [lrange $path [expr {$i + 1}] [expr {$close - 1}]]
                    set px [lindex $point 0]
                    set py [lindex $point 1]
                    if {$px ne "*"} { set x $px }
                    if {$py ne "*"} { set y $py }
                    if {[llength $point] == 3} {
                        $encoder addPoint $x $y [lindex $point 2]
                    } elseif {[llength $point] == 2} {
                        $encoder addPoint $x $y
                    } else {
                        error "metal_wires: net $name: point ( $point )"
                    }
                    set i [expr {$close + 1}]
                } elseif {$word eq "RECT"} {
                    if {[lindex $path [expr {$i + 1}]] ne "(" || [lindex $path [expr {$i + 6}]] ne ")"} {
                        error "metal_wires: net $name: RECT [lrange $path $i [expr {$i + 6}]]"
                    }
                    $encoder addRect {*}[lrange $path [expr {$i + 2}] [expr {$i + 5}]]
                    set i [expr {$i + 7}]
                } elseif {[regexp {^[A-Za-z_]} $word] && $word ni {MASK TAPER TAPERRULE STYLE VIRTUAL SHAPE}} {
                    set via [$tech findVia $word]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia $word]
                        if {$via eq "NULL"} {
                            error "metal_wires: net $name: unknown via $word"
                        }
                        $encoder addVia $via
                    }
                    incr i
                } else {
                    error "metal_wires: net $name: statement not read: [lrange $path $i end]"
                }
                incr shapes
            }
        }
        $encoder end
    }
    return $shapes
}
