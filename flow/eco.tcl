# ECO on the routed database: repairs timed on sign-off's extraction
#
# Runs in the ORFS environment of the ECO variant (objects/vars.sh), whose
# results folder holds copies of the source run's results, and writes
# 6_1_fill.odb and .sdc there for ORFS's final report and GDS.
# ECO_SPEF_DIR holds sign-off's SS.spef and FF.spef of the source run.
#
# Every cell that exists before the ECO is locked while the new and resized
# ones are legalised, so only they move. Each net whose pins changed, or
# whose cells were resized or moved, loses its wires and is routed again; all
# other wiring stays as it was.

source $::env(SCRIPTS_DIR)/load.tcl
# The placement's SDC counts the port budgets from the ideal clock, so that
# they can be read again against the extraction below
load_design 6_final.odb 3_place.sdc
set_propagated_clock [all_clocks]

# ORFS sets the cells kept out in each stage's own script, not in
# load_design, so the ECO sets them too. Without this, in run r21, the
# ECO's repair_design buffered a long flush net with an HB1xp67 delay cell
# 86 um from its load, whose pins then saw 0.364 ns at SS after routing
# (limit 0.32), where the net had passed before the ECO.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef_dir/$file]} {
    error "eco: no $spef_dir/$file"
  }
  log_cmd read_spef -corner $corner $spef_dir/$file
}

# Port budgets against the clock arrival on sign-off's extraction
# The SDC that the tree stage wrote counts the ports from the register nearest
# the mean clock arrival on placement estimates. On the extraction of release
# 1.1's base that register's clock came 7.7 ps after the mean at FF, where
# sign-off counts from the register nearest the mean of its own extraction, so
# the ECO saw each input's hold 7.7 ps better than sign-off. Run r26's worst
# hold, scan_in[4] into through_entry[34] of lane 1, read +7.6 ps here and
# +0.7 ps in sign-off, with 0.3 ps gained in rerouting. The SDC is read
# again as the tree stage reads it, and the extraction after it once more,
# because its set_load leaves the port nets timed wrongly until then.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Outputs 50 ps above their hold budget, for the flow only. The budget counts
# from the reference register's early clock arrival, while a chip top captures
# at its late arrival and adds its flip-flop's hold time. On the extraction of
# release 1.1's base the test top of make flat-timing lost 35.6 to 47.9 ps of
# output hold at FF against sign-off's block-alone figure (in0_ready +47.3 ps
# alone, -0.7 ps flat), which the tree stage's 10 ps does not cover.
set output_hold_margin 50
set_output_delay {*}$outside -min [expr {-$output_hold_margin}] [all_outputs]

foreach {corner file} {slow SS.spef fast FF.spef} {
  log_cmd read_spef -corner $corner $spef_dir/$file
}

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

eco_report "before"

# The layout of a cell without its threshold flavour. The kit's L, R and SL
# flavours of a cell differ only in their implant layers (their LEF macros
# have the same size, pins and obstructions), so a swap between flavours
# keeps every wire that reaches the cell. In run r37's second round on the
# drop, 28 of 29 resized cells were such swaps, and routing their nets and
# their neighbours' again took the worst path from +15.1 ps in the ECO's
# timing to -30.3 ps in sign-off.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}

# what each net connects and where each cell stands, to find the nets to reroute
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [footprint [[$inst getMaster] getName]] [$inst getOrient] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}

# fillers out, every present cell locked
remove_fillers
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
}
puts "eco: [dict size $masters] cells locked"

log_cmd global_route -start_incremental

# Nets that the repairs below change are timed on placement estimates until
# they are routed again; the rest keep sign-off's extraction, read again over
# the estimates. Without an estimate the repairs timed the nets that they
# changed on wire load models (EST-0027), with no wire at all. The estimate
# comes after the cells are locked, since that marks their nets for a new
# estimate, and repair stops on such marks (EST-0104). At the
# platform's wire values the estimates are optimistic too: on run r37's base, the
# 300 worst setup paths timed on estimates alone came out 73.9 ps better than
# on sign-off's extraction at the median (10% of them 126 ps or more), and
# nets over 10 fF on them had half the extracted wire capacitance. With
# resistance and capacitance a unit length 1.3 times the platform's, the
# median difference was -0.5 ps (1.6 times: -75.8 ps). In run r37's second
# round on the drop, the worst path went from -31.7 to +15.1 ps in the ECO's
# timing and came out at -30.3 ps in sign-off.
set wire_scale 1.3
set handle [open $::env(SET_RC_TCL)]
set platform_rc [read $handle]
close $handle
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $platform_rc -> wire_r wire_c]} {
  error "eco: no signal wire values in $::env(SET_RC_TCL)"
}
log_cmd set_wire_rc -signal -resistance [expr {$wire_r * $wire_scale}] \
  -capacitance [expr {$wire_c * $wire_scale}]
log_cmd estimate_parasitics -placement
foreach {corner file} {slow SS.spef fast FF.spef} {
  log_cmd read_spef -corner $corner $spef_dir/$file
}
eco_report "on the extraction again, over the estimates"

log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose

# Clock slew at the sinks. repair_design leaves clock nets alone, and sign-off
# judges their slew at TT, which this session does not time; the ECO's make
# rule lists the sinks over the limit at TT first (scripts/clock_sink_slew.tcl,
# file ECO_CLOCK_SLEW). The driver of each such sink's net is resized to the
# strongest clock buffer. In run r19 one lane register at the end of a long
# leaf net had 61.8 ps against 60.
set clock_slew_file $::env(ECO_CLOCK_SLEW)
if {![file exists $clock_slew_file]} {
  error "eco: no $clock_slew_file"
}
set strongest BUFx24_ASAP7_75t_L
set handle [open $clock_slew_file]
set clock_drivers {}
while {[gets $handle line] >= 0} {
  lassign $line driver master pin slew
  puts "eco: clock sink $pin at $slew ps at TT, driven by $driver ($master)"
  if {$driver ni $clock_drivers} {
    lappend clock_drivers $driver
  }
}
close $handle
foreach driver $clock_drivers {
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    error "eco: no clock driver $driver"
  }
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || $master eq $strongest} {
    puts "eco: clock driver $driver ($master) is not a smaller buffer, left as it is"
    continue
  }
  log_cmd replace_cell $driver $strongest
}
puts "eco: [llength $clock_drivers] clock drivers over the TT slew limit"
# Data slew on the routed wires. repair_design above estimates wires that it
# has not routed by wire load (EST-0027) and in run r24 left the base's
# g_lane[2].flush_total[97], an INVx1 driving 18.6 fF of wire to a hold
# buffer 25 um away, at 324.1 ps at SS against 320. The driver of each net
# with a pin over the limit on sign-off's extraction is resized to the next
# stronger cell of its kind; dont_touch cells are left out.
proc drive_strength {name} {
  if {![regexp {^(.*)x(p?\d+(?:p\d+)?)(_ASAP7_75t_[A-Z]+)$} $name -> kind drive flavour]} {
    return ""
  }
  if {[string index $drive 0] eq "p"} {
    set drive "0$drive"
  }
  return [list $kind [string map {p .} $drive] $flavour]
}

proc stronger_cell {master} {
  set parts [drive_strength $master]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts kind drive flavour
  set best ""
  set best_drive ""
  foreach cell [get_lib_cells "*/${kind}x*${flavour}"] {
    set name [get_name $cell]
    set other [drive_strength $name]
    if {$other eq "" || [lindex $other 0] ne $kind || [lindex $other 2] ne $flavour} {
      continue
    }
    set kept 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    set value [lindex $other 1]
    if {$kept || $value <= $drive} {
      continue
    }
    if {$best eq "" || $value < $best_drive} {
      set best $name
      set best_drive $value
    }
  }
  return $best
}

sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: slew violator $name not found"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] ni [lmap c $slew_drivers {get_full_name $c}]} {
      lappend slew_drivers $cell
    }
  }
}
set resized_for_slew 0
foreach cell $slew_drivers {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    puts "eco: slew driver $name is not a cell that may change, left as it is"
    continue
  }
  set master [[$inst getMaster] getName]
  set stronger [stronger_cell $master]
  if {$stronger eq ""} {
    puts "eco: slew driver $name ($master) has no stronger cell of its kind"
    continue
  }
  puts "eco: slew driver $name ($master) to $stronger"
  log_cmd replace_cell $cell $stronger
  incr resized_for_slew
}
puts "eco: [llength $slew_drivers] drivers of nets over the slew limit, $resized_for_slew resized"

# Setup with 15 ps to spare. Nets that the ECO changes are timed here on
# estimates until they are routed again, and in run r21 the ECO's +5.6 ps
# came out at -4.3 ps in sign-off (lane 2, flush_total[91]).
# Moves that add or remove buffers can stop the repair with RSZ-0074 where a
# net's global route tree cannot be built on the routed database (the clean
# run of 88ddef5, base, second round: g_lane[0].u_lane/net8299 of the
# buffer place8300, "found route to 2 pins, expected 12", also with
# -skip_buffering). The repair then goes on from where it stopped with
# flavour swaps, sizing and pin swaps only; any other error stops the ECO.
if {[catch {log_cmd repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "eco: setup repair stopped with RSZ-0074, going on with flavour swaps, sizing and pin swaps"
  log_cmd repair_timing -setup -setup_margin 15 -repair_tns 100 -sequence "vt_swap,sizeup,swap" -verbose
}

# The platform bars every *xp* cell, the HB delay cells too; hold repair
# needs them (flow/post_cts.tcl), and only hold repair may use them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Hold with 10 ps to spare, twice sign-off's goal of 5 ps, because the changed
# nets and their neighbours are routed again after this repair. That took at
# most 3.0 ps from any endpoint of release 1.1's base in its ECO (run r26's),
# and at most 1.6 ps from those within 15 ps of a miss. On release
# 1.1's base this adds 211 hold buffers and changes 441 nets (120 and 259 with
# the outputs at 10 ps), where 15 ps would add 908 buffers.
log_cmd repair_timing -hold -hold_margin 10 -verbose

# a cell resized to another size may now overlap its neighbours: it moves
# with the new ones, while a swap of flavour stays locked in place (cells
# that repair removed are looked up by name and skipped)
set resized 0
set moved_resized 0
set still_locked {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    incr resized
  }
  if {[footprint $now] ne [footprint $master]} {
    $inst setPlacementStatus PLACED
    incr moved_resized
  } else {
    lappend still_locked $inst
  }
}
puts "eco: $resized cells resized, $moved_resized of them to another size (the rest keep their place and wires)"
log_cmd detailed_placement
foreach inst $still_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
set changed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

# The nets of the cells beside each added, resized or moved cell lose their
# wires too. A new neighbour can leave an untouched pin without an access
# point: in run r24 the base's ECO stopped in the router's first pass with
# DRT-1231 on the scan enable pin of a lane register, on a net that the ECO
# had not changed, after 20 cells had been legalized. Routed again from no
# wire, such a pin gets its access with the new neighbour in place. The
# neighbourhood is the cell's row and the rows above and below, REACH um to
# either side; the router runs with 0.54 um (ten sites) first and, if it
# stops with DRT-1231 again, once more with 2.16 um.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {![dict exists $masters $name] \
      || [footprint [[$inst getMaster] getName]] ne [footprint [dict get $masters $name]] \
      || [$inst getLocation] ne [dict get $places $name]} {
    lappend touched $inst
  }
}
puts "eco: [llength $touched] cells added, moved or changed in size"

proc eco_unroute_neighbours {block touched reach} {
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {round($reach * $dbu)}]
  set reach_y [expr {round(0.27 * $dbu)}]
  set areas {}
  foreach inst $touched {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
  set neighbours 0
  set nets 0
  foreach inst [$block getInsts] {
    if {![llength $areas] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
  }
  puts "eco: $nets more nets of $neighbours cells within $reach um of them to route again"
  return $nets
}
incr changed [eco_unroute_neighbours $block $touched 0.54]

log_cmd global_route -end_incremental

# the router's settings as ORFS's detailed routing stage gives them
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# A round that changed no net leaves the wiring as it is. Otherwise the
# router sweeps the whole die twice even for a few dozen nets (about 19
# minutes a sweep here at 8 threads); stepping it by hand, one incremental
# sweep and then repair around the violations only, took as long.
if {$changed == 0} {
  puts "eco: no net changed, detailed routing skipped"
} else {
  if {[catch {log_cmd detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: detailed routing stopped with DRT-1231, routed again with a wider neighbourhood"
    log_cmd global_route -start_incremental
    eco_unroute_neighbours $block $touched 2.16
    # and every net of the cell whose pin had no access point
    if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $message -> stuck]} {
      set inst [$block findInst [string map {\\ {}} $stuck]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $stuck]
      }
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        puts "eco: nets of [$inst getName] routed again too"
      } else {
        puts "eco: cell $stuck of the DRT-1231 message not found"
      }
    }
    log_cmd global_route -end_incremental
    log_cmd detailed_route {*}$route_args
  }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

log_cmd filler_placement $::env(FILL_CELLS)

# Supply pins of the cells added here. The spare cells got theirs at
# insertion, before they were made dont_touch, which global_connect skips.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "eco: $unconnected supply pins on no net"
}

check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote 6_1_fill.odb and 6_1_fill.sdc"
