# Setup at SS or hold at FF on a placed or routed database, one corner loaded
# openroad -exit scripts/placed_timing.tcl with ODB, SDC and CORNER (slow or fast)

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
switch -- $corner {
    slow { set tag SS; set check max }
    fast { set tag FF; set check min }
    default { error "CORNER must be slow or fast, not $corner" }
}

foreach vt {LVT RVT SLVT} {
    set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_*.lib*]
    if {![llength $libraries]} {
        error "no $vt $tag Liberty files under $platform/lib/NLDM"
    }
    foreach library $libraries {
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ODB)

# the macro derate follows the corner's role
set ::env(SIGNOFF_ROLE) $corner
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "corner $corner ($tag), $check paths"
report_worst_slack -$check -digits 1
report_tns -$check -digits 1
report_checks -path_delay $check -fields {fanout cap slew} -digits 1
report_checks -path_delay $check -format end -group_path_count 20
