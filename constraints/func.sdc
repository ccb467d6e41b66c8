# einbeck_brs functional mode, times in ps and capacitances in fF

# Clocks
set core_period 909
set fabric_period 2000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty is a typical view only, so its delays get twice the cell margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
# Every output is driven by a buffer beside its pin, and its transition into 5 fF is held
# to the specification's bound at the port
set_max_transition 40 [all_outputs]

# Functional mode holds the scan enable low, so that every flop takes D and every clock gate
# its enable; the flow leaves it free (see the scan enable's delays below)
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# core_clk: arrival lanes, 45% of the period
set arrival_inputs [get_ports {arr_valid[*] arr_flit[*]}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $arrival_inputs
set_input_delay {*}$core -min 0 $arrival_inputs
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {arr_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {arr_ready[*]}]

# core_clk: response lanes, 45%
set response_outputs [get_ports {rsp_valid[*] rsp_status[*]}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $response_outputs
set_output_delay {*}$core -min 0 $response_outputs

# core_clk: release lanes, 50%
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {rel_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {rel_credit[*]}]
set release_outputs [get_ports {rel_valid[*] rel_msg[*]}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $release_outputs
set_output_delay {*}$core -min 0 $release_outputs

# core_clk: reset, 40%
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# core_clk: scan chains 0 to 7, 40%
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# hclk: AHB-Lite slave and its reset, 40% of the period
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max [expr {0.40 * $fabric_period}] $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max [expr {0.40 * $fabric_period}] $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# hclk: scan chain 8, 40%
set_input_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Scan enable. Functional operation holds it low (scan shift is the shift mode, with both
# clocks stopped between the modes), so sign-off reads this mode with scan_en at 0. The flow
# sets ::scan_en_free to leave it free instead, so that the shift paths and the clock gates'
# test enables are timed there and get hold repair.
if {[info exists ::scan_en_free] && $::scan_en_free} {
    set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    # Flow only: scan_en switches at the 100 MHz shift rate, never at the core period, and no
    # net of 9,400 loads meets 40% of it, so its setup is left out of the repairs here; the
    # shift mode times the paths it enables
    set_false_path -setup -from [get_ports scan_en]
    # Flow only: scan_en into the hclk flops has no hold relation with core_clk
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
} else {
    set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# Crossings between hclk and core_clk
source constraints/crossings.sdc
