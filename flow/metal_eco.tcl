# Metal-only ECO of the rehearsal revision on the base's signed-off database
#
# Runs in the ORFS environment of variant rehearsal-metal, whose results
# folder holds the base's final database and SDC as metal_in.odb and .sdc,
# and writes 6_1_fill.odb there for ORFS's final report and GDS. No cell is
# added or moved: eco/rehearsal/metal_patch.tcl rewires spare cells and
# takes the wires off the nets it changed, and only those nets are routed.
#
# The router works on the database as the base left it, with its route
# guides, as in the ECO stage (flow/eco.tcl): global routing in incremental
# mode gives guides to the changed nets only, and the detailed router keeps
# every other wire unless a violation beside a new wire makes it move one
# (sign-off's goal fix_nets_rerouted counts them). Run r25 routed the
# changed nets on a copy of the design with every other net turned into
# special wiring (flow/metal_route.py), in a few minutes, but the router
# does not check every rule against special wires: two new wires ended
# within the corner spacing of held wires on M2 and M3, and sign-off failed
# on them. Here it sweeps the whole die, as the ECO stage does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_in.odb metal_in.sdc

foreach name {METAL_NETS METAL_LOG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "metal_eco: $name is not set"
    }
}

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

log_cmd global_route -start_incremental
source [file join [file dirname [info script]] .. eco rehearsal metal_patch.tcl]
log_cmd global_route -end_incremental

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
if {[llength [$block getInsts]] != $cells_before} {
    error "metal_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "metal_eco: wrote 6_1_fill.odb"
