# Handshake crossings between hclk and core_clk, the same in every mode. Each bit that
# crosses is either a level into a two-flop synchronizer or a register that holds still
# while the handshake runs, so setup is bounded to one core period and hold is not checked.

# Request into its core_clk synchronizer: asynchronous, bounded so that it settles within a core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ahb_slave.request_reg] -to [get_pins u_request_sync.meta_reg/D]
# Request: launched on hclk and sampled on the unrelated core_clk, so no hold relation exists
set_false_path -hold -from [get_cells u_ahb_slave.request_reg] -to [get_pins u_request_sync.meta_reg/D]

# Acknowledge into its hclk synchronizer: asynchronous, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_port.acknowledge_reg] -to [get_pins u_ahb_slave.u_acknowledge_sync.meta_reg/D]
# Acknowledge: launched on core_clk and sampled on the unrelated hclk, so no hold relation exists
set_false_path -hold -from [get_cells u_config_port.acknowledge_reg] -to [get_pins u_ahb_slave.u_acknowledge_sync.meta_reg/D]

# core_ready (clear sweep done) into its hclk synchronizer: asynchronous, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_clear_sweep.sweep_done_reg] -to [get_pins u_ahb_slave.u_core_ready_sync.meta_reg/D]
# core_ready: launched on core_clk and sampled on the unrelated hclk, so no hold relation exists
set_false_path -hold -from [get_cells u_clear_sweep.sweep_done_reg] -to [get_pins u_ahb_slave.u_core_ready_sync.meta_reg/D]

# Holding registers (group, register, write, data), read by the core two synchronizer cycles
# after the request rises and loaded only while request and acknowledge are low: bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_ahb_slave.hold_group* u_ahb_slave.hold_register* u_ahb_slave.hold_write_reg u_ahb_slave.hold_data*}] -to [get_clocks core_clk]
# Holding registers: stable whenever the core samples them, so no hold relation exists
set_false_path -hold -from [get_cells {u_ahb_slave.hold_group* u_ahb_slave.hold_register* u_ahb_slave.hold_write_reg u_ahb_slave.hold_data*}] -to [get_clocks core_clk]

# Read data, loaded only at the core edge where acknowledge rises and taken by hclk after the
# acknowledge synchronizer: bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_port.read_data*] -to [get_clocks hclk]
# Read data: no reset clears it, so it holds from that edge until the next access's, also through
# a core reset that cuts the handshake, and is stable whenever hclk samples it, so no hold relation exists
set_false_path -hold -from [get_cells u_config_port.read_data*] -to [get_clocks hclk]
