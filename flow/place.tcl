# Design repair, detailed placement and the placed design's figures
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
read_db $build/global_place.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_use $dont_use
estimate_parasitics -placement

# Slew, capacitance, fanout and wire length, in LVT and RVT. SLVT is kept for timing repair
# because the specification caps it at 28% of the cells.
set_dont_use {*_ASAP7_75t_SL}
repair_design
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use

# Legal rows
detailed_placement
estimate_parasitics -placement

# Setup repair on the legal placement: sizing, buffering and Vt swaps, SLVT included
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# Figures at the slow corner for setup and the fast corner for hold, with ideal clocks.
# Each clock's worst slack, then the total over all corners.
set reports $build/reports
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/place_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $reports/place_setup_endpoints.txt
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/place_setup_registers.txt
set summary $reports/place_summary.txt
file delete $summary
foreach command {
    {report_checks -path_delay max -scenes slow -format slack_only -digits 1}
    {report_tns -max -digits 1}
    {report_checks -path_delay min -scenes fast -format slack_only -digits 1}
    {report_tns -min -digits 1}
    {report_design_area}
    {report_cell_usage}
} {
    tee -file $summary -append $command
}

# Flavour mix of the logic cells, taps and fillers left out
set block [ord::get_db_block]
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    regexp {_ASAP7_75t_(SL|R|L)$} [$master getName] -> vt
    incr flavour($vt)
}
set logic_cells [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
set mix [open $summary a]
puts $mix [format "Flavours of %d logic cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $logic_cells \
    [expr {100.0 * $flavour(L) / $logic_cells}] [expr {100.0 * $flavour(R) / $logic_cells}] [expr {100.0 * $flavour(SL) / $logic_cells}]]
close $mix

write_db $build/place.odb
write_verilog $build/place.v
