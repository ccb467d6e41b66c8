# Hold slack at the fast corner on one routed database, from the flow's global-route
# estimate (HOLD_MODE=global) or from sign-off's extracted SPEF (HOLD_MODE=spef), with the
# clock arrival at every register, for scripts/hold_compare.py
suppress_message STA 1212
suppress_message STA 1111
set lib_dir $::env(LIB_DIR)
define_corners fast
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner fast {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty -corner fast $lib_dir/$macro.lib
}
set ::scan_en_free 1
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The global estimate as the routing stage makes it, from the routed wires set aside
if {$::env(HOLD_MODE) eq "global"} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    source flow/route_layers.tcl
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
} else {
    read_spef $::env(HOLD_SPEF)
}

set out [open $::env(HOLD_OUT) w]
foreach path [find_timing_paths -path_delay min -group_path_count 30000 -endpoint_path_count 1 -slack_max 60] {
    puts $out "P [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] [get_property $path slack]"
}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    puts $out "C [get_full_name $pin] [get_property $pin arrival_min_rise]"
}
close $out
