name,figure,value
linnet_htv,bench_block_cycles,1410
linnet_htv,bench_serial_block_cycles,3128
linnet_htv,bench_steady_from_ns,30719
linnet_htv,bench_steady_to_ns,57003
linnet_htv,bench_verdict_latency,2
linnet_htv,cell_area_um2,11889.1
linnet_htv,core_area_um2,107653
linnet_htv,die_area_um2,109076
linnet_htv,excepted_endpoints,4016
linnet_htv,exceptions,14
linnet_htv,hold_slack_ns,0.00519
linnet_htv,max_delays_ns,1.25
linnet_htv,period_ns,1.25
linnet_htv,power_mw,126.659
linnet_htv,setup_slack_ns,0.150317
linnet_htv,synth_cells,71520
linnet_htv,timed_endpoints,57121
linnet_htv,wire_length_um,905794
linnet_htv_900,bench_block_cycles,1410
linnet_htv_900,bench_serial_block_cycles,3128
linnet_htv_900,bench_steady_from_ns,30719
linnet_htv_900,bench_steady_to_ns,57003
linnet_htv_900,bench_verdict_latency,2
linnet_htv_900,cell_area_um2,11889.1
linnet_htv_900,core_area_um2,107653
linnet_htv_900,die_area_um2,109076
linnet_htv_900,excepted_endpoints,4016
linnet_htv_900,exceptions,14
linnet_htv_900,hold_slack_ns,0.00519
linnet_htv_900,max_delays_ns,1.111
linnet_htv_900,period_ns,1.111
linnet_htv_900,power_mw,142.311
linnet_htv_900,setup_slack_ns,0.011317
linnet_htv_900,synth_cells,71520
linnet_htv_900,timed_endpoints,57121
linnet_htv_900,wire_length_um,905794
linnet_htv_b0,bench_block_cycles,1410
linnet_htv_b0,bench_serial_block_cycles,3128
linnet_htv_b0,bench_steady_from_ns,30719
linnet_htv_b0,bench_steady_to_ns,57003
linnet_htv_b0,bench_verdict_latency,2
linnet_htv_b0,cell_area_um2,11578.7
linnet_htv_b0,core_area_um2,107653
linnet_htv_b0,die_area_um2,109076
linnet_htv_b0,eco_cells,361
linnet_htv_b0,excepted_endpoints,4016
linnet_htv_b0,exceptions,14
linnet_htv_b0,hold_slack_ns,0.002213
linnet_htv_b0,max_delays_ns,1.25
linnet_htv_b0,period_ns,1.25
linnet_htv_b0,power_mw,126.627
linnet_htv_b0,setup_slack_ns,0.004827
linnet_htv_b0,synth_cells,72688
linnet_htv_b0,timed_endpoints,57185
linnet_htv_b0,wire_length_um,907425
