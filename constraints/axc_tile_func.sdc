# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# samples and decisions
set_input_delay {*}$core -max 430 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core -min 0 [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$core -max 430 [get_ports {dec_level[*] dec_soft[*] dec_valid}]
set_output_delay {*}$core -min 0 [get_ports {dec_level[*] dec_soft[*] dec_valid}]

# host and control buses, and the scan chains on clk
set core_in [get_ports {host_in[*] ctl_in[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {host_out[*] ctl_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 600 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 550 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring and the scan chain on ring_clk
set ring_in [get_ports {ring_in[*] ring_ret_in[*] scan_in[8]}]
set ring_out [get_ports {ring_out[*] ring_ret_out[*] scan_out[8]}]
set_input_delay {*}$ring -max 2600 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2600 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asserted asynchronously and only clear the reset synchronizers,
# so they are bounded to one clk period instead of being timed against a clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the synchronizers take care of release, so there is no hold check
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring node to core
set request_sync [get_pins {u_ring_core.u_request_sync.stage1*/D}]
# the request enters the core through its two-flop synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
# the synchronizer resolves any overlap, so there is no hold check
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync
set node_fields [get_cells {u_ring_node.address* u_ring_node.write*}]
# address, write flag and write data hold still from before the request rises until the
# synchronized acknowledge falls, and the core reads them only in that window
set_max_delay 1000 -ignore_clock_latency -from $node_fields -to [get_clocks clk]
# the fields are stable whenever the core reads them, so there is no hold check
set_false_path -hold -from $node_fields -to [get_clocks clk]

# core to ring node
set node_syncs [get_pins {u_ring_node.u_ack_sync.stage1*/D u_ring_node.u_ready_sync.stage1*/D}]
# acknowledge and ready enter the node through their two-flop synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $node_syncs
# the synchronizers resolve any overlap, so there is no hold check
set_false_path -hold -from [get_clocks clk] -to $node_syncs
set core_hold [get_cells {u_ring_core.hold*}]
# the holding register loads only when a request is served, and the node reads it after
# the synchronized acknowledge, two ring_clk cycles later
set_max_delay 1000 -ignore_clock_latency -from $core_hold -to [get_clocks ring_clk]
# the register is stable whenever the node reads it, so there is no hold check
set_false_path -hold -from $core_hold -to [get_clocks ring_clk]
