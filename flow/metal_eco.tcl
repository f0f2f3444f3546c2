# Metal-only ECO of the rehearsal revision on the base's signed-off database
#
# Runs in the ORFS environment of variant rehearsal-metal, whose results
# folder holds the base's final database and SDC as metal_in.odb and .sdc,
# and writes 6_1_fill.odb there for ORFS's final report and GDS. No cell is
# added or moved: eco/rehearsal/metal_patch.tcl rewires spare cells and
# takes the wires off the nets it changed, and only those nets are routed.
#
# The changed nets are first routed by flow/metal_route.py on a copy of the
# patched design whose other nets are all special wiring, so the router
# cannot move them (METAL_WIRES, its DEF). That router does not check every
# rule against special wires: in run r25 two new wires ended within the
# corner spacing of held ones on M2 and M3, and sign-off failed on them.
# Routing the changed nets here from no wire instead (run r27) left 50
# violations after the router's first pass (25 of them the metal-spacing
# ones below, which the fix does not cause), and it cleared them by moving
# 23 other nets. So here the database keeps the
# base's wiring and route guides, global routing in incremental mode gives
# guides to the changed nets, their wiring from METAL_WIRES is put back
# (flow/metal_wires.tcl), and the detailed router, in the same incremental
# mode as the ECO stage (flow/eco.tcl), checks every rule with every net
# regular and repairs what it finds, with the fillers out as there. Sign-off's
# goal fix_nets_rerouted counts the nets whose wires differ from the base's.
#
# The 25 metal-spacing violations that the router's first pass found in runs
# r27 to r30 are the clock tree's non-default rule (double spacing): run r31
# routed the base's final database with no change at all and found the same
# 25, every one on a net with a CTS_NDR rule, at minimum spacing next to a
# cell pin or rail on M1 and M2, where the router narrows such wires to the
# default rule as it routes them. Read back from the database, the wires no
# longer carry that exception. With the rule taken off those nets the same
# run found none. So the clock nets that the fix does not touch are routed
# here under the default rule, which sign-off's DRC checks, and get their
# rule back after. The router writes the wires of every net it routed under
# the default rule as tapered, which changes those nets (run r32: 23 nets
# rerouted, 12 of them these clock nets with the same shapes), so their
# wiring is put back after from a DEF of the base written at the start
# (METAL_BASE_DEF), and checked equal to it statement by statement.

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_in.odb metal_in.sdc

foreach name {METAL_NETS METAL_LOG METAL_WIRES METAL_BASE_DEF METAL_CHECK_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "metal_eco: $name is not set"
    }
}

set block [ord::get_db_block]
write_def $::env(METAL_BASE_DEF)
set cells_before [llength [$block getInsts]]

# The filler cells come out while the router works and go back after, as in
# the flow's routing and the ECO stage. Placed again into the same gaps, the
# fillers are the base's. (Run r28 routed with them in place; its first pass
# found 25 metal-spacing violations on M1 and M2 that sign-off's DRC of the
# base does not find. Run r29, with them out, found the same 25.)
proc metal_filler_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return [lsort $places]
}
set fillers_before [metal_filler_places $block]
remove_fillers

# The spare gates and ties are dont_touch, and the ECO stage gives them their
# supply connections only after its routing (flow/eco.tcl). With those
# connections in place the router's first pass found the 25 violations above
# with or without the fillers, so the router works here as the ECO stage's
# did: the supply pins of the dont_touch cells are left on no net while it
# routes and joined again after, each to its own net. Run r30 found the same
# 25 even so; the router clears them by moving nets that the fix does not
# touch (the ECO stage's router met and cleared 8 and 26 of the same kind).
set supply_pins {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend supply_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    $inst setDoNotTouch 1
}
puts "metal_eco: [llength $supply_pins] supply pins of dont_touch cells off their nets while routing"

log_cmd global_route -start_incremental
source [file join [file dirname [info script]] .. eco rehearsal metal_patch.tcl]
log_cmd global_route -end_incremental

# the non-default rules of the nets that the fix does not route, set aside
# while the router works (see the top of this file)
set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    if {[$net getName] in $names} {
        error "metal_eco: net [$net getName] to route has non-default rule [$rule getName]"
    }
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
}
puts "metal_eco: non-default rule set aside on [llength $ndr_nets] nets while routing"

source [file join [file dirname [info script]] metal_wires.tcl]
set shapes [metal_wires_import $::env(METAL_WIRES) $names]
puts "metal_eco: wiring of [llength $names] nets from $::env(METAL_WIRES) put back, $shapes shapes"

# the router's settings as ORFS's detailed routing stage gives them
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_metal_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args

if {![design_is_routed]} {
    error "metal_eco: the design has unrouted nets"
}
foreach pair $ndr_nets {
    lassign $pair net rule
    $net setNonDefaultRule $rule
}
foreach pair $ndr_nets {
    lassign $pair net rule
    if {[$net getNonDefaultRule] ne $rule} {
        error "metal_eco: net [$net getName] did not get its non-default rule back"
    }
}
puts "metal_eco: non-default rule given back to [llength $ndr_nets] nets"
set ndr_names [lmap pair $ndr_nets {[lindex $pair 0] getName}]
if {[llength $ndr_names]} {
    set shapes [metal_wires_import $::env(METAL_BASE_DEF) $ndr_names]
    write_def $::env(METAL_CHECK_DEF)
    set before [metal_wires_entries $::env(METAL_BASE_DEF) $ndr_names]
    set after [metal_wires_entries $::env(METAL_CHECK_DEF) $ndr_names]
    foreach name $ndr_names {
        if {[dict get $before $name] ne [dict get $after $name]} {
            error "metal_eco: net $name: its wiring put back differs from the base's"
        }
    }
    puts "metal_eco: wiring of [llength $ndr_names] nets with a non-default rule put back from the base, $shapes shapes, equal to the base's"
}
log_cmd filler_placement $::env(FILL_CELLS)
foreach pair $supply_pins {
    lassign $pair iterm net
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $touch
}
puts "metal_eco: [llength $supply_pins] supply pins joined to their nets again"
if {[metal_filler_places $block] ne $fillers_before} {
    error "metal_eco: the fillers placed again differ from the base's"
}
puts "metal_eco: [llength $fillers_before] fillers placed again as in the base"
if {[llength [$block getInsts]] != $cells_before} {
    error "metal_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "metal_eco: wrote 6_1_fill.odb"
