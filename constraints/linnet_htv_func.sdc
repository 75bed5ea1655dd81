# Linnet-HTV functional mode (ps, fF)

# grade
# HTV_CORE_PERIOD is 1111 in the flow and in the 900 MHz grade's configurations.
set core_period [expr {[info exists ::env(HTV_CORE_PERIOD)] ? $::env(HTV_CORE_PERIOD) : 1250}]

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
if {![info exists ::env(HTV_FLOW_SCAN_FREE)]} {
  # Mission mode holds scan_en low, so every scan flop takes its functional input and every clock
  # gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
  # Mission mode holds test_mode low, so the reset synchronizers are in the path and the SRAM
  # writes are open.
  set_case_analysis 0 [get_ports test_mode]
}

# port environment
# The hand-off timing model would count the driver into every arc, so HTV_VIEW leaves it out.
if {![info exists ::env(HTV_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# data stream in
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_clock -max 500 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# verdicts out
set verdict_outputs [get_ports {verdict_valid verdict_tag[*] verdict_pass}]
set_output_delay {*}$core_clock -max 560 $verdict_outputs
set_output_delay {*}$core_clock -min 0 $verdict_outputs
set_input_delay {*}$core_clock -max 560 [get_ports verdict_ready]
set_input_delay {*}$core_clock -min 0 [get_ports verdict_ready]

# page request
set request_outputs [get_ports {preq_valid preq_buf[*] preq_page[*]}]
set_output_delay {*}$core_clock -max 440 $request_outputs
set_output_delay {*}$core_clock -min 0 $request_outputs
set_input_delay {*}$core_clock -max 440 [get_ports preq_ready]
set_input_delay {*}$core_clock -min 0 [get_ports preq_ready]

# page return
set return_inputs [get_ports {pret_valid pret_buf[*] pret_beat[*] pret_data[*]}]
set_input_delay {*}$core_clock -max 440 $return_inputs
set_input_delay {*}$core_clock -min 0 $return_inputs
set_output_delay {*}$core_clock -max 440 [get_ports pret_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pret_ready]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 10000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 10000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

if {[info exists ::env(HTV_FLOW_SCAN_FREE)]} {
  # The implementation flow leaves scan_en and test_mode free, so that their nets are buffered and the
  # shift paths get hold repair. They arrive with the core clock edge, which leaves their trees the
  # whole period.
  set_input_delay {*}$core_clock 0 [get_ports {scan_en test_mode}]
  # Their ring clock loads would otherwise be timed as a core-to-ring crossing against the ring port
  # budgets. The sign-off modes hold both pins constant, so nothing is lost there.
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
  # With test_mode free, the reset bypass carries the raw resets to the port gating, where the reset
  # bound below would be charged the port budgets. The shift mode times these paths with its own budgets.
  set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]
}

# scan data
# The chains shift only in the shift mode. Here scan_en is held low and SI is not timed, and the
# ports get the same 40% of the period that the shift mode gives every port.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_clock -max 500 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set ring_scan_in [get_ports {scan_in[14] scan_in[15]}]
set ring_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$ring_clock -max 8000 $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max 8000 $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# Configuration words, status handshakes and the enable cross between clk and ring_clk through
# synchronizers or qualified holding registers. Bound each crossing to one core period so the data
# settles before its qualifier.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# rst_n and ring_rst_n assert at any time and release through two-flop reset synchronizers, so
# they only need to reach the synchronizers within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
# The synchronizers take an asynchronous assertion, so there is no hold requirement from the reset pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
