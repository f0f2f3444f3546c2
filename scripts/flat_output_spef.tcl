#!/usr/bin/env tclsh
# Parasitics of the test top's nets that leave the engines

if {[llength $argv] != 3} {
    error "usage: flat_output_spef.tcl BLOCK_SPEF TOP_NETLIST OUTPUT_SPEF"
}
lassign $argv block_spef top_netlist output_spef

# read_spef -path ends an output's wire at the engine's port, and the top
# flip-flop behind it gets none of it, so flat timing loses that wire's
# delay (14.2 ps on res_data[116] at SS). Each top net here takes the
# network of the engine pin that drives it, with the top loads on the
# port's node.

# Top connectivity
set loads {}
set connections {}
set netlist [open $top_netlist]
set engine ""
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\w+\s+(\w+)\s+\(\.CLK\((\w+)\),\s*\.D\((\w+)\),\s*\.QN\((\w+)\)\);} $line -> flop clock data output]} {
        dict lappend loads $data $flop:D
    } elseif {[regexp {^\s*pukeko_agg\s+(\w+)\s+\($} $line -> engine]} {
        continue
    } elseif {$engine ne "" && [regexp {^\s*\.(\w+)\((\{[^\}]*\}|\w+)\)} $line -> pin net]} {
        if {[regexp {^\{(.*)\}$} $net -> members]} {
            set members [split [string map {" " ""} $members] ,]
            set width [llength $members]
            for {set bit 0} {$bit < $width} {incr bit} {
                dict set connections $engine "$pin\[$bit\]" [lindex $members [expr {$width - 1 - $bit}]]
            }
        } else {
            dict set connections $engine $pin $net
        }
        if {[string match *)\; $line]} {
            set engine ""
        }
    }
}
close $netlist
if {![dict size $connections]} {
    error "flat_output_spef.tcl: no engine in $top_netlist"
}

# Block parasitics of the output port nets
set header {}
set names {}
set port_nets {}
set spef [open $block_spef]
set section header
while {[gets $spef line] >= 0} {
    switch -glob -- $line {
        {\*NAME_MAP*} { set section names; continue }
        {\*PORTS*} { set section ports; continue }
        {\*D_NET *} {
            set section net
            set net [list id [lindex $line 1] total [lindex $line 2] port "" drivers {} caps {} resistors {}]
            set part conn
            continue
        }
    }
    switch -- $section {
        header {
            if {[string match {\*DESIGN *} $line]} {
                set line "*DESIGN \"flat_top\""
            } elseif {[string match {\*PROGRAM *} $line]} {
                set line "*PROGRAM \"scripts/flat_output_spef.tcl from [file tail $block_spef]\""
            }
            if {[string match {\**} $line]} {
                lappend header $line
            }
        }
        names {
            if {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
                dict set names $key $name
            }
        }
        net {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                *CONN { set part conn }
                *CAP { set part caps }
                *RES { set part resistors }
                *END {
                    if {[dict get $net port] ne ""} {
                        dict set port_nets [dict get $net port] $net
                    }
                    set section done
                }
                *P {
                    if {[lindex $words 2] eq "O"} {
                        dict set net port [lindex $words 1]
                    }
                }
                *I {
                    if {[lindex $words 2] eq "O"} {
                        dict lappend net drivers [lindex $words 1]
                    }
                }
                default {
                    if {$part eq "caps" && [llength $words] >= 3} {
                        dict lappend net caps [lrange $words 1 end]
                    } elseif {$part eq "resistors" && [llength $words] == 4} {
                        dict lappend net resistors [lrange $words 1 end]
                    }
                }
            }
        }
    }
}
close $spef
if {![dict size $port_nets]} {
    error "flat_output_spef.tcl: no output port nets in $block_spef"
}

# The port's node becomes the first top load, and every other node is
# named inside the engine
proc top_node {engine node port first} {
    global names
    if {$node eq $port} {
        return $first
    }
    if {[regexp {^(\*\d+)(:.*)?$} $node -> key suffix]} {
        set node [dict get $names $key]$suffix
    }
    return "$engine|$node"
}

set output [open $output_spef w]
puts $output [join $header \n]
puts $output ""
set count 0
dict for {engine pins} $connections {
    dict for {pin top_net} $pins {
        if {![dict exists $port_nets $pin]} continue
        if {![dict exists $loads $top_net]} {
            error "flat_output_spef.tcl: $top_net has no load in $top_netlist"
        }
        set net [dict get $port_nets $pin]
        set top_loads [dict get $loads $top_net]
        set first [lindex $top_loads 0]
        set connection {}
        foreach driver [dict get $net drivers] {
            lappend connection "*I [top_node $engine $driver $pin $first] O"
        }
        foreach load $top_loads {
            lappend connection "*I $load I"
        }

        # A coupling capacitance to another net is kept to ground at this
        # net's node
        set own "[dict get $net id]:"
        set caps {}
        foreach cap [dict get $net caps] {
            if {[llength $cap] == 3} {
                lassign $cap first_node second_node value
                set node [expr {[string equal -length [string length $own] $own $first_node] \
                    || $first_node eq $pin || $first_node in [dict get $net drivers] ? $first_node : $second_node}]
            } else {
                lassign $cap node value
            }
            lappend caps "[top_node $engine $node $pin $first] $value"
        }
        set resistors {}
        foreach resistor [dict get $net resistors] {
            lassign $resistor from to value
            lappend resistors "[top_node $engine $from $pin $first] [top_node $engine $to $pin $first] $value"
        }
        foreach load [lrange $top_loads 1 end] {
            lappend resistors "$first $load 0.001"
        }

        puts $output "*D_NET $top_net [dict get $net total]"
        puts $output "*CONN"
        puts $output [join $connection \n]
        puts $output "*CAP"
        set index 0
        foreach cap $caps {
            puts $output "[incr index] $cap"
        }
        puts $output "*RES"
        set index 0
        foreach resistor $resistors {
            puts $output "[incr index] $resistor"
        }
        puts $output "*END"
        puts $output ""
        incr count
    }
}
close $output
puts "flat_output_spef: $count top nets out of [dict size $connections] engines written to $output_spef"
