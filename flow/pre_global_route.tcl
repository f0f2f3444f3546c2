# Repair margins for the global-route stage

# The stage's repair_design keeps 20% of slew and capacitance in hand, as the
# tree stage does (flow/post_cts.tcl). Setup repair keeps 20 ps: in run r11
# setup at SS read -12.1 ps after global routing and -47.4 ps on the routed,
# extracted design.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 20
