# Layout picture with the standard cells coloured by unit (openroad; ODB and
# PNG from the environment, RESOLUTION in um per pixel, default 0.2)

foreach name {ODB PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "layout_picture: $name is not set"
    }
}
if {![file isfile $::env(ODB)]} {
    error "layout_picture: no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Units by instance name
# Cells that repair and the clock tree added stand at the top level, so they
# take the neutral colour whichever unit they serve.
set units {
    {lane 0}              {g_lane[0].u_lane/} 1f77b4
    {lane 1}              {g_lane[1].u_lane/} ff7f0e
    {lane 2}              {g_lane[2].u_lane/} 2ca02c
    {ingress 0}           u_ingress0/         d62728
    {ingress 1}           u_ingress1/         e377c2
    {dispatch}            u_dispatch/         bcbd22
    {flush}               u_flush/            9467bd
    {egress, result FIFO} u_egress/           17becf
}
set palette {
    outside 141414
    row     303030
    notch   5a5a5a
    edge    a0a0a0
    macro   7f7f7f
    pins    3c3c3c
    other   f0f0f0
}
foreach {label prefix colour} $units {
    dict set palette $label $colour
}
set colours [dict keys $palette]

# Pixel grid
set resolution 0.2
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
set step [expr {$resolution * $dbu}]
set die [$block getDieArea]
set margin 6
set columns [expr {int(ceil([$die dx] / $step))}]
set lines [expr {int(ceil([$die dy] / $step))}]
set width [expr {$columns + 2 * $margin}]
set height [expr {$lines + 2 * $margin}]
set image [lrepeat $height [lrepeat $width [lsearch $colours outside]]]

proc corners {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A pixel belongs to a box that holds its centre. Boxes narrower than a
# pixel still get one, so that no small cell drops out of the picture.
proc pixel_span {low high origin} {
    set first [expr {int(ceil(($low - $origin) / $::step - 0.5))}]
    set last [expr {int(ceil(($high - $origin) / $::step - 0.5)) - 1}]
    return [list $first [expr {max($first, $last)}]]
}

proc fill_box {box colour} {
    set value [lsearch $::colours $colour]
    lassign $box left bottom right top
    lassign [pixel_span $left $right [$::die xMin]] x0 x1
    lassign [pixel_span $bottom $top [$::die yMin]] y0 y1
    for {set y $y0} {$y <= $y1} {incr y} {
        set line [expr {$::margin + $::lines - 1 - $y}]
        for {set x $x0} {$x <= $x1} {incr x} {
            lset ::image $line [expr {$::margin + $x}] $value
        }
    }
}

# Rows, so that the L-shaped core shows
foreach row [$block getRows] {
    fill_box [corners $row] row
}

# Notch and other placement blockages, hatched
set hatch [lsearch $colours notch]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign [pixel_span [$box xMin] [$box xMax] [$die xMin]] x0 x1
    lassign [pixel_span [$box yMin] [$box yMax] [$die yMin]] y0 y1
    for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
            if {($x + $y) % 8 == 0} {
                lset image [expr {$margin + $lines - 1 - $y}] [expr {$margin + $x}] $hatch
            }
        }
    }
}

# Standard cells
set counts [dict create other 0]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set unit other
    foreach {label prefix colour} $units {
        if {[string first $prefix $name] == 0} {
            set unit $label
            break
        }
    }
    dict incr counts $unit
    fill_box [corners $inst] $unit
}

# Macros, outlined, with a strip along the edge that holds their pins
set strip [expr {4 * $step}]
foreach inst $macros {
    lassign [corners $inst] x0 y0 x1 y1
    fill_box [list $x0 $y0 $x1 $y1] outside
    fill_box [list [expr {$x0 + $step}] [expr {$y0 + $step}] [expr {$x1 - $step}] [expr {$y1 - $step}]] macro
    set pin_boxes [lmap iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        corners $iterm
    }]
    set pin_x [lmap box $pin_boxes {lindex $box 0}]
    set pin_y [concat [lmap box $pin_boxes {lindex $box 1}] [lmap box $pin_boxes {lindex $box 3}]]
    set low [tcl::mathfunc::min {*}$pin_y]
    set high [tcl::mathfunc::max {*}$pin_y]
    if {[tcl::mathfunc::max {*}$pin_x] < ($x0 + $x1) / 2} {
        fill_box [list [expr {$x0 + $step}] $low [expr {$x0 + $step + $strip}] $high] pins
    } else {
        fill_box [list [expr {$x1 - $step - $strip}] $low [expr {$x1 - $step}] $high] pins
    }
}

# Die edge
set edge [lsearch $colours edge]
for {set x [expr {$margin - 1}]} {$x <= $margin + $columns} {incr x} {
    lset image [expr {$margin - 1}] $x $edge
    lset image [expr {$margin + $lines}] $x $edge
}
for {set y [expr {$margin - 1}]} {$y <= $margin + $lines} {incr y} {
    lset image $y [expr {$margin - 1}] $edge
    lset image $y [expr {$margin + $columns}] $edge
}

# A unit without cells means the instance names have changed
foreach {label prefix colour} $units {
    if {![dict exists $counts $label]} {
        error "layout_picture: no cell matches $prefix"
    }
}

# PNG with a palette
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set rgb {}
foreach colour [dict values $palette] {
    lappend rgb {*}[lmap offset {0 2 4} {scan [string range $colour $offset $offset+1] %x}]
}
set raw {}
foreach line $image {
    append raw [binary format c* [list 0 {*}$line]]
}
set out [open $::env(PNG) w]
fconfigure $out -translation binary
puts -nonewline $out [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $out [chunk IHDR [binary format IIc5 $width $height {8 3 0 0 0}]]
puts -nonewline $out [chunk PLTE [binary format c* $rgb]]
puts -nonewline $out [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $out [chunk IEND {}]
close $out

# Colour key
puts [format "%-26s %-8s %s" unit colour cells]
foreach {label prefix colour} $units {
    puts [format "%-26s #%s  %d" $label $colour [dict get $counts $label]]
}
puts [format "%-26s #%s  %d" "clock tree, repair, other" [dict get $palette other] [dict get $counts other]]
puts [format "%-26s #%s  %d" macros [dict get $palette macro] [llength $macros]]
puts [format "%-26s #%s" "notch (hatched)" [dict get $palette notch]]
puts "$width x $height pixels, $resolution um per pixel: $::env(PNG)"
