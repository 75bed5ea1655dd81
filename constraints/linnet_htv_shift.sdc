# Linnet-HTV scan shift mode (ps, fF)

# grade
# Shift runs at 10 ns in both grades, and only the crossing bounds follow the core period of the grade.
# HTV_CORE_PERIOD is 1111 in the 900 MHz grade's configurations and in the flow.
set core_period [expr {[info exists ::env(HTV_CORE_PERIOD)] ? $::env(HTV_CORE_PERIOD) : 1250}]

# clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds scan_en high, so every scan flop takes SI and every clock gate is open through its
# test enable.
set_case_analysis 1 [get_ports scan_en]
# Shift holds test_mode high, so the reset synchronizers pass the raw resets and no SRAM is written.
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# budgets count from the mean clock arrival at the registers, 40% of the period for every port
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# core clock ports, rst_n included because test_mode passes it straight to the registers
set core_inputs [get_ports {rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*] verdict_ready preq_ready
  pret_valid pret_buf[*] pret_beat[*] pret_data[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {s_axis_tready verdict_valid verdict_tag[*] verdict_pass preq_valid preq_buf[*] preq_page[*]
  pret_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring clock ports, ring_rst_n included for the same reason
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[14] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[14] scan_out[15]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# The tester runs clk and ring_clk without a phase relation and no chain crosses between them.
# Bound the functional crossings to one core period, as in mission mode.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
