# Layout picture of a database (openroad; ODB and PNG from the environment;
# without a display, QT_QPA_PLATFORM=offscreen)

# The picture is drawn in a hidden GUI session, as the flow draws its own
if {![gui::enabled]} {
    read_db $::env(ODB)
    gui::show "source [info script]" false
    exit
}

gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# RESOLUTION: microns per pixel (default 0.2, about 960 pixels across)
set resolution 0.2
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(PNG)
