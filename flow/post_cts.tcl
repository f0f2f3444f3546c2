# Macro clock pins onto the register tree, hold isolation, then timing repair

# Every register-file macro gets a clock buffer of its own beside its clock
# pins, fed from the branch net that feeds the lane's leaf buffer nearest to
# those pins. The macro is then clocked one buffer below the same branch as
# the registers that feed and read it, and no leaf net carries a wire out to
# a macro (run r11 hung the pins on leaf nets: up to 34 um of wire, clock
# slew 136 ps at TT against 60).
proc tree_nets_below {root_name} {
  set block [ord::get_db_block]
  set todo [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "BUF*" [$master getName]] || [string match "INV*" [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# a new cell of master_name at (x, y) in DBU, placed for legalisation later
proc new_cell {master_name name x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "post_cts: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

set block [ord::get_db_block]
set clock_buffer $::env(CTS_BUF_LIST)

# Registers on branch nets
# Each register that hangs on a branch net of the tree gets a leaf buffer of
# its own beside it, fed from that net, so that it sits at the depth of the
# other leaves. The tree builder gives a cluster of one register no leaf buffer
# and hangs the register on the nearest branch net, which in run r12 left
# u_flush/f1_digit[141] 37 um from its driver with 106 ps of clock slew at TT.
set branch_registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set branch 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set drives_clock 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      set branch 1
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[$inst getMaster] getType] eq "CORE"} {
      lappend registers $iterm
    }
  }
  if {$branch} {
    foreach iterm $registers {
      lappend branch_registers [list $iterm $net]
    }
  }
}

set index 0
foreach entry $branch_registers {
  lassign $entry iterm branch
  set driver [net_driver $branch]
  if {$driver eq ""} {
    error "post_cts: branch net [$branch getName] has no driving cell"
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$iterm getAvgXY] ok x y
  set name "clkbuf_leaf_single_$index"
  set buffer [new_cell $clock_buffer $name [expr {int($x)}] [expr {int($y)}]]
  set net [odb::dbNet_create $block "clknet_leaf_single_$index"]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "post_cts: %s on branch net %s, %.1f um from %s, given %s" \
    [[$iterm getInst] getName] [$branch getName] \
    [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}] [[$driver getInst] getName] $name]
  incr index
}
puts "post_cts: $index registers on branch nets given a leaf buffer of their own"

# group the pins by macro: name -> {pin root}...
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin root_name
  dict lappend macro_pins $inst_name [list $pin $root_name]
}

# leaf drivers of each lane's tree, found before any macro buffer is added
set leaf_drivers [dict create]
foreach root [lsort -unique [lmap e $::macro_clock_pins {lindex $e 2}]] {
  set drivers {}
  foreach leaf [tree_nets_below $root] {
    set driver [net_driver $leaf]
    if {$driver ne ""} {
      lappend drivers $driver
    }
  }
  dict set leaf_drivers $root $drivers
}

set joined 0
set index 0
foreach inst_name [lsort [dict keys $macro_pins]] {
  set inst [$block findInst $inst_name]
  set pins [dict get $macro_pins $inst_name]
  set roots [lsort -unique [lmap p $pins {lindex $p 1}]]
  if {[llength $roots] != 1} {
    error "post_cts: $inst_name has clock pins on [llength $roots] nets"
  }
  set sx 0
  set sy 0
  foreach p $pins {
    lassign [[$inst findITerm [lindex $p 0]] getAvgXY] ok px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
  }
  set px [expr {$sx / [llength $pins]}]
  set py [expr {$sy / [llength $pins]}]

  set best ""
  set best_d 1e18
  foreach driver [dict get $leaf_drivers [lindex $roots 0]] {
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} {
      continue
    }
    set d [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$d < $best_d} {
      set best_d $d
      set best $driver
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf buffer below [lindex $roots 0] for $inst_name"
  }
  set branch [input_net [$best getInst]]
  if {$branch eq ""} {
    error "post_cts: leaf buffer [[$best getInst] getName] has no input net"
  }

  # the buffer stands just outside the macro's pin edge, in its halo
  set box [$inst getBBox]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set bx [expr {[$box xMin] - 1500}]
  } else {
    set bx [expr {[$box xMax] + 1500}]
  }
  set name "clkbuf_macro_$index"
  set buffer [new_cell $clock_buffer $name [expr {int($bx)}] [expr {int($py)}]]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach p $pins {
    [$inst findITerm [lindex $p 0]] connect $net
    incr joined
  }
  puts [format "post_cts: %s clocked by %s from %s (leaf buffer %s %.1f um away)" \
    $inst_name $name [$branch getName] [[$best getInst] getName] [expr {$best_d / 1000.0}]]
  incr index
}
if {$joined != 24} {
  error "post_cts: joined $joined macro clock pins, 24 expected"
}

# Port budgets count from the mean clock arrival at the registers, which
# exists only now. CLOCK_TREE_SDC names the SDC because SDC_FILE is gone in
# this stage.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# Output hold margin, for the flow only
# The SDC gives every output a hold budget of 0 from the mean clock arrival,
# which leaves nothing for the hold time of the flip-flop outside. In run r26
# in0_ready missed hold by 0.9 ps at FF into a top flip-flop clocked at that
# arrival. The flow holds every output 10 ps above the budget, while sign-off
# reads the committed SDC. The outputs keep the SDC's own reference pin,
# because a new one would replace their -max delays as well.
set output_hold_margin 10
set_output_delay {*}$outside -min [expr {-$output_hold_margin}] [all_outputs]
estimate_parasitics -placement
report_clock_skew

# Slew and capacitance with 20% to spare. In run r11 one BUFx10 in lane 1
# drove 81 loads and its pins saw 0.433 ns at SS after routing, against 0.32;
# the estimate at placement had passed it.
repair_design -slew_margin 20 -cap_margin 20

# The platform bars every *xp* cell, the HB delay cells too. Hold repair needs
# them: with buffers alone it runs out of its buffer allowance.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Hold isolation. Hold repair buffers a driver's output for every load that
# misses hold, and in run r11 a scan input and a macro data pin shared such a
# buffer with the loads of a setup-critical path (flush_total[126] in lane 2:
# a 209 ps delay cell at SS, slack -47 ps). Each scan input and macro input
# that is near missing hold, on a net with other loads, first gets a net of
# its own behind one cell, so that hold repair works on that net alone.
set hold_limit 15.0
set candidates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set is_macro [string equal [[$inst getMaster] getType] "BLOCK"]
  if {!$is_macro && ![string match SDFH* $master_name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {$is_macro} {
      if {$pin_name in {rclk wclk}} {
        continue
      }
    } elseif {$pin_name ne "SI"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 2} {
      continue
    }
    set sta_pin [sta::find_pin [$inst getName]/$pin_name]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      error "post_cts: no timing pin for [$inst getName]/$pin_name"
    }
    set slack [get_property $sta_pin slack_min]
    if {$slack eq "" || $slack >= $hold_limit} {
      continue
    }
    lappend candidates [list $iterm $is_macro]
  }
}

# the edits come after every slack is read, so timing is updated once
set isolated 0
foreach candidate $candidates {
  lassign $candidate iterm is_macro
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] ok px py
  if {$is_macro} {
    set cell BUFx2_ASAP7_75t_R
    set box [$inst getBBox]
    if {$px - [$box xMin] < [$box xMax] - $px} {
      set px [expr {[$box xMin] - 1000}]
    } else {
      set px [expr {[$box xMax] + 1000}]
    }
  } else {
    set cell HB1xp67_ASAP7_75t_R
  }
  set buffer [new_cell $cell "hold_isolate_$isolated" [expr {int($px)}] [expr {int($py)}]]
  set own [odb::dbNet_create $block "hold_isolate_net_$isolated"]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $own
  $iterm connect $own
  incr isolated
}
puts "post_cts: $isolated scan and macro inputs isolated for hold repair"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
report_worst_slack -max
report_worst_slack -min
