# Global route, repair on its parasitics, antenna check and detailed route
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
read_db $build/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Layers and global-route adjustments, shared with the ECO and the congestion map
source flow/route_layers.tcl
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose

# Slew and capacitance, then setup and hold, on the global routes' parasitics
estimate_parasitics -global_routing
tee -file $reports/route_global_before_repair.txt {report_worst_slack -max -digits 1}
tee -file $reports/route_global_before_repair.txt -append {report_tns -max -digits 1}
tee -file $reports/route_global_before_repair.txt -append {report_worst_slack -min -digits 1}
tee -file $reports/route_global_before_repair.txt -append {report_tns -min -digits 1}

# Long nets come out of extraction with up to 1.7 times the capacitance that the global
# routes give them, so slew and capacitance are repaired with 30% in hand.
repair_design -slew_margin 30 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_design.rpt
estimate_parasitics -global_routing
# Setup reads up to 5 ps worse after extraction than here (run 5). Hold reads better here
# than after extraction by 1 ps at the median and 9 ps at the 95th percentile of endpoints
# near a miss (runs/hold_margin.rst), mostly on short nets, whose global routes carry half as
# much capacitance again as their wires. Hold is repaired with 10 ps in hand, and the ECO turns
# slower the cells of the few paths beyond it.
repair_timing -setup -setup_margin 8 -repair_tns 100 -verbose
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -repair_tns 100 -verbose
set_dont_use {HB*_ASAP7_75t_*}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_timing.rpt
check_placement -verbose

# Figures at global route
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/route_global_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/route_global_hold.txt
set summary $reports/route_global.txt
file delete $summary
foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1}
    {report_design_area}
} {
    tee -file $summary -append $command
}

# Antennas: the kit's technology LEF has no antenna rules, so this only confirms it
check_antennas -report_file $reports/route_antennas_global.txt

# Detailed route
set_thread_count $::env(THREADS)
# Routing converges by the 7th iteration. Later ones only revisit markers that the router
# cannot clear, at about 5 minutes each, so it stops at the 12th.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 12 -verbose 1
check_antennas -report_file $reports/route_antennas.txt
report_design_area > $reports/route_area.txt

write_db $build/route.odb
