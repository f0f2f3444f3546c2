# Macro clock pins onto the register tree, then timing repair after the tree

# Each register-file clock pin joins the leaf net of its lane's tree whose
# driver is nearest to the pin, so the macro is clocked with the registers
# that feed and read it.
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

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {}
}

set block [ord::get_db_block]
set joined 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_d 1e18
  foreach leaf [tree_nets_below $root_name] {
    set xy [net_driver_xy $leaf]
    if {[llength $xy] < 3 || ![lindex $xy 0]} {
      continue
    }
    set d [expr {abs([lindex $xy 1] - $px) + abs([lindex $xy 2] - $py)}]
    if {$d < $best_d} {
      set best_d $d
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf net below $root_name for $inst_name/$pin"
  }
  $iterm connect $best
  incr joined
  puts [format "post_cts: %s/%s on %s (driver %.1f um away)" $inst_name $pin \
    [$best getName] [expr {$best_d / 1000.0}]]
}
if {$joined != 24} {
  error "post_cts: joined $joined macro clock pins, 24 expected"
}

# Port budgets count from the mean clock arrival at the registers, which
# exists only now. CLOCK_TREE_SDC names the SDC because SDC_FILE is gone in
# this stage.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement
report_clock_skew

# The platform bars every *xp* cell, the HB delay cells too. Hold repair needs
# them: with buffers alone it runs out of its buffer allowance.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
report_worst_slack -max
report_worst_slack -min
