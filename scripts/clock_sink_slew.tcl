# Clock slew at every clock sink of a routed database, at TT alone
#
# Sign-off judges clock slew at TT with one corner loaded, against the
# specification's 60 ps. The ECO stage times SS and FF only, so it first runs
# this script: the typical libraries alone, the database's SDC with the tree
# propagated, and sign-off's TT extraction. A sink is a clock pin of a
# register or macro (the clock tree's dummy loads are not). Each sink over
# SLEW_LIMIT_PS is written to OUT with the cell that drives its clock net, as
# one Tcl list a line, since names hold escaped brackets:
#   driver_instance driver_master sink_pin slew_ps
# The file is written even when empty, so that a missing file means the step
# did not run.
#
# Environment: ODB, SDC, SPEF (TT), LIBS (Liberty files), SLEW_LIMIT_PS, OUT

foreach name {ODB SDC SPEF LIBS SLEW_LIMIT_PS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_sink_slew: $name is not set"
  }
}
foreach name {ODB SDC SPEF} {
  if {![file exists $::env($name)]} {
    error "clock_sink_slew: no $::env($name)"
  }
}

foreach lib [lsort -unique $::env(LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set limit $::env(SLEW_LIMIT_PS)
set block [ord::get_db_block]
set sinks 0
set worst 0.0
set worst_pin ""
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set inst [$iterm getInst]
    set drives_clock 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock_sink_slew: no timing pin $name"
    }
    if {![get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "clock_sink_slew: no slew at $name"
    }
    incr sinks
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      if {$driver eq ""} {
        error "clock_sink_slew: clock net [$net getName] has no driving cell"
      }
      lappend over [list [$driver getName] [[$driver getMaster] getName] $name [format %.2f $slew]]
    }
  }
}
if {$sinks == 0} {
  error "clock_sink_slew: no clock sinks found"
}

set out [open $::env(OUT) w]
foreach line $over {
  puts $out $line
}
close $out
puts [format "clock_sink_slew: %d sinks, worst %.2f ps at %s; %d over %s ps" \
  $sinks $worst $worst_pin [llength $over] $limit]
