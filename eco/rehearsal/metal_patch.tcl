# Sequence bit on result bit 143, wired from one egress spare cluster

# The sequence register is a spare SDFH, which stores D and gives QN. Bit
# 143 of every arriving result came from a tie cell in the flush unit; the
# inverter now drives that net, so the store and the output register carry
# the sequence bit from entry to the port as they carried the 0 before:
#   toggle     = XNOR2(QN, result_valid)       the parity after this edge
#   held_n     = NAND2(rst_local_n, toggle)
#   D          = NOR2(rst, held_n)             cleared with res_valid
#   bit 143    = INV(QN), onto the former tie net
# Sourced by flow/metal_eco.tcl on the base's database, it writes METAL_NETS
# (the nets to route) and METAL_LOG (what was used). Run on its own, it reads
# METAL_ODB and also writes METAL_DEF (the patched design, changed nets
# without wires), as flow/metal_route.py takes it.

if {[info exists ::env(METAL_ODB)] && $::env(METAL_ODB) ne ""} {
    read_db $::env(METAL_ODB)
}
set block [ord::get_db_block]

proc single_inst {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set inst
    }]
    if {[llength $found] != 1} {
        error "metal_patch: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# Taps
# rst_local samples rst, so its D is egress's rst and its QN rst_local_n.
# The old source of bit 143 is the tie that feeds the output register's
# load mux, the one tie among the inputs of its D cone.
set rst_local [single_inst {u_egress/rst_local*}]
set reset_net [[$rst_local findITerm D] getNet]
set local_net [[$rst_local findITerm QN] getNet]
set valid_net [$block findNet result_valid]
if {$valid_net eq "NULL"} {
    error "metal_patch: no net result_valid"
}

set output_register [single_inst {u_egress/res_data\\\[143\\\]*}]
set tie_nets {}
set frontier [list [[$output_register findITerm D] getNet]]
set seen {}
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        lappend tie_nets $net
    } elseif {![string match SDF* $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
}
set tie_nets [lsort -unique $tie_nets]
if {[llength $tie_nets] != 1} {
    error "metal_patch: [llength $tie_nets] tie nets in bit 143's load mux, not one"
}
set bit_net [lindex $tie_nets 0]
set old_tie [$bit_net getFirstOutput]

# Spare cluster nearest the loads of bit 143, with the cells needed free
set x 0
set y 0
set loads 0
foreach iterm [$bit_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr loads
    }
}
set x [expr {$x / $loads}]
set y [expr {$y / $loads}]

set needed {xnor2 nand2 nor2 inverter flop}
set best ""
set distance 1e18
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} continue
    set complete 1
    foreach kind $needed {
        set spare [$block findInst spare_${cluster}_${kind}_0]
        if {$spare eq "NULL"} {
            set complete 0
            break
        }
        foreach iterm [$spare getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $kind ne "flop"} {
                set complete 0
            }
        }
    }
    if {!$complete} continue
    lassign [$inst getLocation] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
        set distance $d
        set best $cluster
    }
}
if {$best eq ""} {
    error "metal_patch: no spare cluster with $needed free"
}
set tie_net [[[$block findInst spare_${best}_tie] findITerm L] getNet]
set xnor [$block findInst spare_${best}_xnor2_0]
set nand [$block findInst spare_${best}_nand2_0]
set nor [$block findInst spare_${best}_nor2_0]
set inverter [$block findInst spare_${best}_inverter_0]
set flop [$block findInst spare_${best}_flop_0]
set state_net [[$flop findITerm QN] getNet]

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# dont_touch holds the spares' pins, so it is lifted while they are wired
set used [list $xnor $nand $nor $inverter $flop]
foreach inst $used {
    $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0

set toggle_net [new_net u_egress/sequence_toggle]
set held_net [new_net u_egress/sequence_held_n]
set next_net [new_net u_egress/sequence_next]

rewire $xnor A $state_net
rewire $xnor B $valid_net
[$xnor findITerm Y] connect $toggle_net
rewire $nand A $local_net
rewire $nand B $toggle_net
[$nand findITerm Y] connect $held_net
rewire $nor A $reset_net
rewire $nor B $held_net
[$nor findITerm Y] connect $next_net
rewire $flop D $next_net
rewire $inverter A $state_net
$old_tie disconnect
[$inverter findITerm Y] connect $bit_net

foreach inst [lrange $used 0 end-1] {
    $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

set touched [list $tie_net $bit_net $valid_net $reset_net $local_net $state_net $toggle_net $held_net $next_net]
set names {}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
}
set names [lsort -unique $names]

set log [open $::env(METAL_LOG) w]
puts $log "cluster spare_$best, [ord::dbu_to_microns $distance] um from the centre of bit 143's $loads loads"
foreach inst $used {
    puts $log "used [$inst getName] [[$inst getMaster] getName]"
}
puts $log "released [[$old_tie getInst] getName]/[[$old_tie getMTerm] getName] from [$bit_net getName]"
puts $log "taps: result_valid [$valid_net getName], rst [$reset_net getName], rst_local_n [$local_net getName]"
foreach name $names {
    puts $log "route $name"
}
close $log

set out [open $::env(METAL_NETS) w]
puts $out [join $names "\n"]
close $out
if {[info exists ::env(METAL_DEF)] && $::env(METAL_DEF) ne ""} {
    write_def $::env(METAL_DEF)
}
puts "metal_patch: spare_$best used, [llength $names] nets to route"
