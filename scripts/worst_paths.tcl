# Worst paths of each path group at one corner, for the run records: setup at SS or hold at
# FF on the final database with its extracted parasitics, functional mode. PATHS_CORNER (SS or
# FF), PATHS_LIB_DIR, PATHS_DB, PATHS_SPEF, PATHS_REPORT.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1010
set corner $::env(PATHS_CORNER)
foreach lib [glob $::env(PATHS_LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $::env(PATHS_LIB_DIR)/$macro.lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set kind [expr {$corner eq "FF" ? "min" : "max"}]
set report [sta::redirect_string_begin; report_checks -path_delay $kind -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1; sta::redirect_string_end]
if {![regexp {group} $report]} {
    utl::error FLW 95 "no path groups in the report"
}
set channel [open $::env(PATHS_REPORT) w]
puts $channel [format "%s at %s, functional mode, worst ten endpoints of each path group, ps" [expr {$kind eq "max" ? "setup" : "hold"}] $corner]
puts -nonewline $channel $report

# Transports across the floorplan, each at its worst path
puts $channel [format "\n%s at %s of the transports, ps" [expr {$kind eq "max" ? "setup" : "hold"}] $corner]
foreach {label pattern} {
    "status to the response registers" {u_response_path.*_reg/D}
    "completion events to the queues" {g_queue*entry*_reg/D}
    "grants to the SRAM addresses" {g_bank*u_macro/addr_in*}
    "requests to the banks' stage 3" {g_bank*.u_bank.s3_*_reg/D}
} {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
        utl::error FLW 96 "no pins match $pattern"
    }
    set path [find_timing_paths -to $pins -path_delay $kind -group_path_count 1]
    puts $channel [format "%-34s %6.1f  %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
