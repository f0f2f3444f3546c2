# Trial, not a stage: the detailed router's first passes on the base's final
# database with nothing changed (make metal-route-trial)
#
# Runs in the ORFS environment of variant rehearsal-metal, whose results
# folder holds the base's final database and SDC as metal_in.odb and .sdc.
# The fillers come out and the supply pins of the dont_touch spare gates and
# ties go off their nets, as in flow/metal_eco.tcl; with TRIAL_NDR=aside the
# non-default rules of the clock nets are also set aside. The router then
# runs its first two passes and writes what it finds to TRIAL_OUT/drc.rpt.
# A database that the router finds clean gives an empty report; no
# database is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_in.odb metal_in.sdc

foreach name {TRIAL_OUT TRIAL_NDR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "metal_route_trial: $name is not set"
    }
}
if {$::env(TRIAL_NDR) ni {keep aside}} {
    error "metal_route_trial: TRIAL_NDR must be keep or aside"
}

set block [ord::get_db_block]
remove_fillers
set pins 0
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            incr pins
        }
    }
    $inst setDoNotTouch 1
}
puts "metal_route_trial: $pins supply pins of dont_touch cells off their nets"

set ndr 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    incr ndr
    puts "metal_route_trial: [$net getName] has rule [$rule getName]"
    if {$::env(TRIAL_NDR) eq "aside"} {
        $net setNonDefaultRule NULL
    }
}
puts "metal_route_trial: $ndr nets with a non-default rule, $::env(TRIAL_NDR)"

detailed_route -output_drc $::env(TRIAL_OUT)/drc.rpt -verbose 1 -droute_end_iter 1
puts "metal_route_trial: done"
