# Liberty view of the block at one corner, from the final database

foreach name {FINAL_ODB SPEF CORNER LIB_FILES MODE_SDC LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_timing_model.tcl: $name is not set"
    }
}
set roles {SS slow TT typical FF fast}
set corner $::env(CORNER)
if {![dict exists $roles $corner]} {
    error "write_timing_model.tcl: CORNER is $corner, not one of [dict keys $roles]"
}
set mode [file rootname [file tail $::env(MODE_SDC)]]

# One corner per session. With several corners loaded, the fast view gets
# the slow corner's clock-to-output.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(FINAL_ODB)

# The clock tree builder escapes the slashes in names under a kept module,
# and sign-off's extraction writes them plain. Rename them in this session
# so that the SPEF finds every net.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# The SPEF names the flat design's nets with its own divider
proc read_parasitics {file} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    read_spef $file
    sta::set_path_divider /
}
read_parasitics $::env(SPEF)

# Mode constraints, with the macro scaled for this corner as in sign-off
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
set ::env(SIGNOFF_MODE) $mode
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1

# write_timing_model adds the clock port's driving cell to every arc, which
# makes the top read hold about 25 ps better than flat timing. The ports'
# drivers are therefore left out, and the top times its own.
rename set_driving_cell port_driving_cell
proc set_driving_cell {args} {}
source $::env(MODE_SDC)
rename set_driving_cell {}
rename port_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read again, as sign-off does: the SDC's arrival search kept the nets'
# reduced models from before the port loads
read_parasitics $::env(SPEF)

# Block slack at this corner, for comparison with sign-off's report
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# View
set draft $::env(LIBERTY).draft
write_timing_model -library_name pukeko_agg_$corner -cell_name pukeko_agg $draft

set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "unnamed"}]
set header [string map [list @CORNER@ $corner @MODE@ $mode @REVISION@ $revision] {/*
 * Pukeko-AGG timing view, corner @CORNER@, mode @MODE@, revision @REVISION@.
 *
 * Estimate. The view was written by OpenROAD's write_timing_model from the
 * final database and sign-off's @CORNER@ extraction, one corner in the session,
 * with the mode's SDC less its driving cells. write_timing_model sets the
 * SDC's derates aside, so the arcs hold no OCV and no scaling of the
 * register-file macros, whose view is typical only. No port path passes
 * through a macro. Sign-off does not compare this view with the layout.
 */
}]
set input [open $draft r]
set body [read $input]
close $input
set output [open $::env(LIBERTY) w]
puts -nonewline $output $header
puts -nonewline $output $body
close $output
file delete $draft
