# einbeck_brs scan shift mode, times in ps and capacitances in fF

# Clocks, both at the shift rate
set core_period 10000
set fabric_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode is defined by the scan enable held high: every flop takes SI, every clock gate
# passes its clock and every SRAM is disabled.
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# core_clk: scan chains 0 to 7, 40% of the period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# hclk: scan chain 8, 40%
set_input_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Scan enable, 40% of the core period. It is held by the case analysis above.
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# core_clk: functional ports, 40% of the shift period
set core_inputs [get_ports {arr_valid[*] arr_flit[*] rel_credit[*] core_rst_n}]
set core_outputs [get_ports {arr_ready[*] rsp_valid[*] rsp_status[*] rel_valid[*] rel_msg[*]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# hclk: AHB-Lite slave and its reset, 40%
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max [expr {0.40 * $fabric_period}] $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max [expr {0.40 * $fabric_period}] $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Crossings between hclk and core_clk
source constraints/crossings.sdc
