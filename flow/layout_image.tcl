# Small picture of the placed layout: cells, SRAMs and pins
read_db $::env(FLOW_BUILD)/place.odb
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -width 480 $::env(FLOW_BUILD)/reports/place.png
} false
