# Netlist with supply connections, from the final database

foreach name {FINAL_ODB POWER_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_netlist.tcl: $name is not set"
    }
}
read_db $::env(FINAL_ODB)

# Fill, taps and other cells without a signal pin are left out, as in the
# flow's own netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(POWER_NETLIST)
