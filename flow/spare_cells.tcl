# Spare cells for metal-only fixes, after global placement

# Clusters stand on a staggered grid over the L-shaped core, away from the
# notch and the macro halos, and each takes the name of the unit with the
# most cells around it. A unit that gets no grid point gets one cluster at
# its densest spot. Gates and ties are dont_touch, and their inputs are tied
# low. The flip-flops are SDFH like every other register, so the stitcher
# that runs next puts them on the chains, and their clock comes from
# core_clk's tree. They stay free of dont_touch, which stops the tree
# builder (ODB-0370).

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
# A 20 um pitch gives 36 clusters of 21 cells (756 in each revision, run
# r44), about 1.2% of the cells
set pitch [ord::microns_to_dbu 20.0]
set clearance [ord::microns_to_dbu 4.0]

# Cluster contents
set spare_mix {
    inverter INVx2_ASAP7_75t_L    2
    buffer   BUFx2_ASAP7_75t_L    2
    nand2    NAND2x1_ASAP7_75t_L  2
    nor2     NOR2x1_ASAP7_75t_L   2
    nand3    NAND3x1_ASAP7_75t_L  1
    nor3     NOR3x1_ASAP7_75t_L   1
    aoi21    AOI21x1_ASAP7_75t_L  1
    oai21    OAI21x1_ASAP7_75t_L  1
    aoi22    AOI22x1_ASAP7_75t_L  1
    oai22    OAI22x1_ASAP7_75t_L  1
    xor2     XOR2x1_ASAP7_75t_L   1
    xnor2    XNOR2x1_ASAP7_75t_L  1
    mux      AO22x1_ASAP7_75t_L   2
    flop     SDFHx1_ASAP7_75t_L   2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set units {
    {lane 0}    {g_lane[0].u_lane/}
    {lane 1}    {g_lane[1].u_lane/}
    {lane 2}    {g_lane[2].u_lane/}
    {ingress 0} u_ingress0/
    {ingress 1} u_ingress1/
    dispatch    u_dispatch/
    flush       u_flush/
    egress      u_egress/
}

# Keep-outs
set geometry [outline_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry notch] notch_x0 notch_y0
set row_height [dict get $geometry row_height]
set site_width [dict get $geometry site_width]
set keepouts [list [list [expr {$notch_x0 - $clearance}] [expr {$notch_y0 - $clearance}] $core_x1 $core_y1]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}

# Clusters fill a box of about 6 x 2.2 um from their point
set cluster_width [ord::microns_to_dbu 6.0]
set cluster_height [expr {8 * $row_height}]

# ORFS sources hooks inside a procedure, so the procedures below read their
# shared values from ::spare
namespace eval ::spare {}
set ::spare::keepouts $keepouts
set ::spare::core [list $core_x0 $core_y0 $core_x1 $core_y1]
set ::spare::clearance $clearance
set ::spare::size [list $cluster_width $cluster_height]

proc cluster_fits {x y} {
    lassign $::spare::core core_x0 core_y0 core_x1 core_y1
    lassign $::spare::size cluster_width cluster_height
    set clearance $::spare::clearance
    set x1 [expr {$x + $cluster_width}]
    set y1 [expr {$y + $cluster_height}]
    if {$x < $core_x0 + $clearance || $y < $core_y0 + $clearance
        || $x1 > $core_x1 - $clearance || $y1 > $core_y1 - $clearance} {
        return 0
    }
    foreach box $::spare::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Cell centres by unit
set centres {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit prefix} $units {
        if {[string first $prefix $name] == 0} {
            set box [$inst getBBox]
            dict lappend centres $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
}

proc unit_counts {x y radius} {
    set counts {}
    dict for {unit points} $::spare::centres {
        set count 0
        foreach point $points {
            lassign $point px py
            if {abs($px - $x) < $radius && abs($py - $y) < $radius} {
                incr count
            }
        }
        dict set counts $unit $count
    }
    return $counts
}

proc owner {counts} {
    set best ""
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

set ::spare::centres $centres

# Grid points, every other line shifted by half a pitch
set clusters {}
set line 0
for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {incr y $pitch} {
    set shift [expr {$line % 2 ? $pitch / 2 : 0}]
    for {set x [expr {$core_x0 + $pitch / 4 + $shift}]} {$x < $core_x1} {incr x $pitch} {
        if {[cluster_fits $x $y]} {
            set unit [owner [unit_counts [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_height / 2}] [expr {$pitch / 2}]]]
            lappend clusters [list $x $y [expr {$unit eq "" ? "top" : $unit}]]
        }
    }
    incr line
}

# Densest legal spot of each unit left without a cluster
set search [ord::microns_to_dbu 2.0]
foreach {unit prefix} $units {
    if {[lsearch -index 2 -exact $clusters $unit] >= 0} {
        continue
    }
    set best ""
    set most 0
    foreach point [dict get $centres $unit] {
        lassign $point px py
        set x [expr {$px - $cluster_width / 2}]
        set y [expr {$py - $cluster_height / 2}]
        if {![cluster_fits $x $y]} {
            continue
        }
        set count [dict get [unit_counts $px $py [ord::microns_to_dbu 5.0]] $unit]
        if {$count > $most} {
            set most $count
            set best [list $x $y $unit]
        }
    }
    if {$best eq ""} {
        error "spare cells: no legal place for a cluster in $unit"
    }
    lappend clusters $best
}

# Cells, in rows of the cluster's box
set report [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $report "# cluster unit x_um y_um instance master"
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm core_clk] getNet]
set total 0
set index 0
set per_unit {}
set tie_nets {}
set spare_cells {}
foreach cluster $clusters {
    lassign $cluster x0 y0 unit
    set prefix [format "spare_%02d" $index]
    set y [expr {$core_y0 + (($y0 - $core_y0) / $row_height) * $row_height}]
    set x [expr {$core_x0 + (($x0 - $core_x0) / $site_width) * $site_width}]
    set row_start $x

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set x [expr {$x + [[$tie getMaster] getWidth] + $site_width}]
    set cells [list $tie]

    foreach {kind master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        for {set number 0} {$number < $count} {incr number} {
            if {$x + [$master getWidth] > $row_start + $cluster_width} {
                set x $row_start
                incr y [expr {2 * $row_height}]
            }
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch -- [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock }
                    SE { $iterm connect $scan_enable }
                    SI {}
                    default { $iterm connect $tie_net }
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth] + $site_width}]
            lappend cells $inst
        }
    }
    lappend tie_nets $tie_net

    foreach inst $cells {
        set box [$inst getBBox]
        puts $report [format "%d {%s} %.3f %.3f %s %s" $index $unit [ord::dbu_to_microns [$box xMin]] \
            [ord::dbu_to_microns [$box yMin]] [$inst getName] [[$inst getMaster] getName]]
    }
    lappend spare_cells {*}$cells
    dict incr per_unit $unit [llength $cells]
    incr total [llength $cells]
    incr index
}
close $report

# Supply pins, then dont_touch on the gates, ties and tie nets
# global_connect skips dont_touch cells (ODB-0383), so the spares are joined
# to VDD and VSS before they are marked. The flip-flops stay free for the
# tree builder.
global_connect
set unconnected 0
foreach inst $spare_cells {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
    if {![string match *SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
if {$unconnected > 0} {
    error "spare cells: $unconnected supply pins on no net"
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Per-unit summary
puts "spare cells: $total in $index clusters"
dict for {unit count} $per_unit {
    puts [format "spare cells: %-10s %4d cells in %2d clusters" $unit $count \
        [llength [lsearch -all -index 2 -exact $clusters $unit]]]
}
