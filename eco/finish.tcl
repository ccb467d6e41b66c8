# Release 1.2's final database from the spliced DEF, its views, extracted timing at both
# corners, and the paths through the taken spares
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $lef_dir/$macro.lef
}
read_def $build/route.def
set block [ord::get_db_block]
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/final.v

# One extracted set of parasitics, annotated at each corner
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
set summary $reports/final_summary.txt
file delete $summary
foreach command {
    {report_checks -path_delay max -scenes slow -format slack_only -digits 1}
    {report_checks -path_delay min -scenes slow -format slack_only -digits 1}
    {report_checks -path_delay max -scenes fast -format slack_only -digits 1}
    {report_checks -path_delay min -scenes fast -format slack_only -digits 1}
    {report_tns -max -digits 1}
    {report_tns -min -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
    {report_design_area}
} {
    tee -file $summary -append $command
}

# Worst setup and hold path through each taken spare
set taken {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend taken [$inst getName]
        }
    }
}
set through $reports/final_through_spares.txt
file delete $through
foreach cell $taken {
    foreach {kind scene} {max slow min fast} {
        tee -file $through -append \
            "report_checks -path_delay $kind -scenes $scene -through [get_cells $cell] -format full_clock_expanded -digits 1"
    }
}
utl::info FLW 130 "[llength $taken] taken spares reported in $through"
