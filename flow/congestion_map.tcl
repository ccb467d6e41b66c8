# Congestion map of the final netlist: the finished database's signal wires are set aside
# (in memory only), and it is routed globally again with the routing stage's layers and
# adjustments, so that the picture shows the final global route's congestion
set build $::env(FLOW_BUILD)
read_db $build/final.odb
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
source flow/route_layers.tcl
global_route -congestion_iterations 50 -allow_congestion -verbose
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 1000 $build/congestion.png
} false
