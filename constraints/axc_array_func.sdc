create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The specification's 320 ps slew limit on every pin. The tile's views carry it on their
# inputs too; views without it let the reset nets to the tiles reach 1,366 ps at the tiles'
# input buffers in flat timing (run a05).
set_max_transition 320 [current_design]

# functional mode, the scan chains hold still
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# samples and decisions
set samples [get_ports {smp_data[*] smp_valid[*]}]
set decisions [get_ports {dec_level[*] dec_soft[*] dec_valid[*]}]
set_input_delay {*}$core -max 400 $samples
set_input_delay {*}$core -min 0 $samples
set_output_delay {*}$core -max 400 $decisions
set_output_delay {*}$core -min 0 $decisions

# training events
set events [get_ports {trn_done[*] trn_restart[*]}]
set_input_delay {*}$core -max 500 $events
set_input_delay {*}$core -min 0 $events

# host transmit bus
set_input_delay {*}$core -max 550 [get_ports {host_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {host_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {host_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {host_out[*]}]

# ring
set_input_delay {*}$ring -max 2250 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 2250 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# scan chains, chain 8 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 550 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 550 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n is bounded to one clk period, so every synchronizer sees its release in the same cycle or the next
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# asserted asynchronously and released through the two-flop synchronizers, so there is no hold check
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is bounded to one ring_clk period, for the same reason
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# asserted asynchronously and released through the two-flop synchronizers, so there is no hold check
set_false_path -hold -from [get_ports ring_rst_n]
