# candytuft_mf functional mode

# clk
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.256 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# cpu_clk
create_clock -name cpu_clk -period 25.0 [get_ports cpu_clk]
set_clock_uncertainty -setup 0.75 [get_clocks cpu_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cpu_clk]

# Test inputs are held low in functional mode. This also removes the reset
# synchronizer bypass from the timing graph.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cpu_clock [at_mean_arrival cpu_clk]

# beam input
set beam_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 5.53 $beam_inputs
set_input_delay {*}$core_clock -min 0.0 $beam_inputs
set_output_delay {*}$core_clock -max 5.53 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# detection output
set detection_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 3.4 $detection_outputs
set_output_delay {*}$core_clock -min 0.0 $detection_outputs
set_input_delay {*}$core_clock -max 3.4 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cpu_clock -max 11.25 $register_inputs
set_input_delay {*}$cpu_clock -min 0.0 $register_inputs
set_output_delay {*}$cpu_clock -max 11.25 $register_outputs
set_output_delay {*}$cpu_clock -min 0.0 $register_outputs

# Scan data ports are only used in shift mode. They get half a period here
# so that the stitched chain ends stay timed. Chain 7 runs on cpu_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 4.255 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4.255 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$cpu_clock -max 12.5 [get_ports {scan_in[7]}]
set_input_delay {*}$cpu_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cpu_clock -max 12.5 [get_ports {scan_out[7]}]
set_output_delay {*}$cpu_clock -min 0.0 [get_ports {scan_out[7]}]

# scan_en
# Held low in this mode. The flow frees it while it repairs, and these delays
# then time the hold of the enable tree from the mean arrival of either
# clock, as the shift constraints do. Its setup is left to shift, whose
# period it needs.
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$cpu_clock -min 0.0 -add_delay [get_ports scan_en]

# Crossings between cpu_clk and clk are the request and acknowledge levels,
# the busy level and the held address, write data and read data, and each
# lands in a two-flop synchronizer or is held stable until one has passed.
# The delay is bounded to one period of the receiving clock, so a held word
# settles before the level that qualifies it can be seen. Hold is not
# checked because the two clocks have no fixed phase.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks cpu_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cpu_clk] -to [get_clocks clk]

# The acknowledge and busy levels and the read data towards cpu_clk get the
# same bound, one cpu_clk period of 25 ns, and no hold check.
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cpu_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cpu_clk]

# The resets are asserted asynchronously and enter their own domain only
# through the reset synchronizer, which samples them on the clock. Their
# wire to the first stage is bounded to one period of that clock, and hold
# is not checked because the pins have no timing relation to the clocks.
# OpenSTA drops paths from an input without a delay, so each reset gets one
# of zero on its own clock for the bound to act on. It counts from the mean
# clock arrival, as in shift, where the tester drives the resets like data,
# so that the flow repairs their shift hold while it frees the test inputs.
set_input_delay {*}$core_clock -max 0.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cpu_rst_n, the same way on cpu_clk with one period of 25 ns
set_input_delay {*}$cpu_clock -max 0.0 [get_ports cpu_rst_n]
set_input_delay {*}$cpu_clock -min 0.0 [get_ports cpu_rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports cpu_rst_n]
set_false_path -hold -from [get_ports cpu_rst_n]
