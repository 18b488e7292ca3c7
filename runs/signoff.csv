name,figure,value
rip_part,bench_cycles,8157
rip_part,bench_point_rate,1
rip_part,bench_pose_latency,51
rip_part,bench_stall_rate,0.054
rip_part,cell_area_um2,4839.76
rip_part,core_area_um2,13894
rip_part,die_area_um2,23215.2
rip_part,excepted_endpoints,312
rip_part,exceptions,6
rip_part,hold_slack_ns,0.003954
rip_part,max_delays_ns,10.938
rip_part,period_ns,0.938
rip_part,power_mw,50.7639
rip_part,setup_slack_ns,0.027546
rip_part,synth_cells,28305
rip_part,timed_endpoints,22756
rip_part,wire_length_um,226380
rip_part-eco_a,bench_cycles,8157
rip_part-eco_a,bench_point_rate,1
rip_part-eco_a,bench_pose_latency,51
rip_part-eco_a,bench_stall_rate,0.054
rip_part-eco_a,cell_area_um2,4849.96
rip_part-eco_a,core_area_um2,13894
rip_part-eco_a,die_area_um2,23215.2
rip_part-eco_a,excepted_endpoints,312
rip_part-eco_a,exceptions,6
rip_part-eco_a,hold_slack_ns,0.003954
rip_part-eco_a,max_delays_ns,10.938
rip_part-eco_a,period_ns,0.938
rip_part-eco_a,power_mw,50.7709
rip_part-eco_a,setup_slack_ns,0.027546
rip_part-eco_a,synth_cells,29433
rip_part-eco_a,timed_endpoints,22756
rip_part-eco_a,wire_length_um,228001
rip_part-eco_ac,bench_cycles,8157
rip_part-eco_ac,bench_point_rate,1
rip_part-eco_ac,bench_pose_latency,51
rip_part-eco_ac,bench_stall_rate,0.054
rip_part-eco_ac,cell_area_um2,4849.96
rip_part-eco_ac,core_area_um2,13894
rip_part-eco_ac,die_area_um2,23215.2
rip_part-eco_ac,excepted_endpoints,312
rip_part-eco_ac,exceptions,6
rip_part-eco_ac,hold_slack_ns,0.003954
rip_part-eco_ac,max_delays_ns,10.938
rip_part-eco_ac,period_ns,0.938
rip_part-eco_ac,power_mw,50.773
rip_part-eco_ac,setup_slack_ns,0.027546
rip_part-eco_ac,synth_cells,28372
rip_part-eco_ac,timed_endpoints,22756
rip_part-eco_ac,wire_length_um,228883
rip_part-eco_c,bench_cycles,8157
rip_part-eco_c,bench_point_rate,1
rip_part-eco_c,bench_pose_latency,51
rip_part-eco_c,bench_stall_rate,0.054
rip_part-eco_c,cell_area_um2,4839.76
rip_part-eco_c,core_area_um2,13894
rip_part-eco_c,die_area_um2,23215.2
rip_part-eco_c,excepted_endpoints,312
rip_part-eco_c,exceptions,6
rip_part-eco_c,hold_slack_ns,0.003954
rip_part-eco_c,max_delays_ns,10.938
rip_part-eco_c,period_ns,0.938
rip_part-eco_c,power_mw,50.7659
rip_part-eco_c,setup_slack_ns,0.027546
rip_part-eco_c,synth_cells,28150
rip_part-eco_c,timed_endpoints,22756
rip_part-eco_c,wire_length_um,227192
rip_top,bench_cycles,8157
rip_top,bench_point_rate,1
rip_top,bench_pose_latency,51
rip_top,bench_stall_rate,0.054
rip_top,cell_area_um2,5680.21
rip_top,core_area_um2,132597
rip_top,die_area_um2,135000
rip_top,excepted_endpoints,1492
rip_top,exceptions,11
rip_top,hold_slack_ns,0.009994
rip_top,max_delays_ns,10.938
rip_top,period_ns,0.938
rip_top,power_mw,225.22
rip_top,setup_slack_ns,0.012859
rip_top,synth_cells,26034
rip_top,timed_endpoints,27840
rip_top,wire_length_um,508608
rip_top-eco_a,bench_cycles,8157
rip_top-eco_a,bench_point_rate,1
rip_top-eco_a,bench_pose_latency,51
rip_top-eco_a,bench_stall_rate,0.054
rip_top-eco_a,cell_area_um2,5680.21
rip_top-eco_a,core_area_um2,132597
rip_top-eco_a,die_area_um2,135000
rip_top-eco_a,excepted_endpoints,1492
rip_top-eco_a,exceptions,11
rip_top-eco_a,hold_slack_ns,0.009994
rip_top-eco_a,max_delays_ns,10.938
rip_top-eco_a,period_ns,0.938
rip_top-eco_a,power_mw,225.248
rip_top-eco_a,setup_slack_ns,0.012859
rip_top-eco_a,synth_cells,26034
rip_top-eco_a,timed_endpoints,27840
rip_top-eco_a,wire_length_um,508608
rip_top-eco_ab,bench_cycles,8157
rip_top-eco_ab,bench_point_rate,1
rip_top-eco_ab,bench_pose_latency,51
rip_top-eco_ab,bench_stall_rate,0.054
rip_top-eco_ab,cell_area_um2,5883.13
rip_top-eco_ab,core_area_um2,132597
rip_top-eco_ab,die_area_um2,135000
rip_top-eco_ab,excepted_endpoints,1496
rip_top-eco_ab,exceptions,11
rip_top-eco_ab,hold_slack_ns,0.009691
rip_top-eco_ab,max_delays_ns,10.938
rip_top-eco_ab,period_ns,0.938
rip_top-eco_ab,power_mw,225.315
rip_top-eco_ab,setup_slack_ns,0.00485
rip_top-eco_ab,synth_cells,26713
rip_top-eco_ab,timed_endpoints,27912
rip_top-eco_ab,wire_length_um,579734
rip_top-eco_abc,bench_cycles,8157
rip_top-eco_abc,bench_point_rate,1
rip_top-eco_abc,bench_pose_latency,51
rip_top-eco_abc,bench_stall_rate,0.054
rip_top-eco_abc,cell_area_um2,5883.13
rip_top-eco_abc,core_area_um2,132597
rip_top-eco_abc,die_area_um2,135000
rip_top-eco_abc,excepted_endpoints,1496
rip_top-eco_abc,exceptions,11
rip_top-eco_abc,hold_slack_ns,0.009691
rip_top-eco_abc,max_delays_ns,10.938
rip_top-eco_abc,period_ns,0.938
rip_top-eco_abc,power_mw,225.323
rip_top-eco_abc,setup_slack_ns,0.00485
rip_top-eco_abc,synth_cells,26713
rip_top-eco_abc,timed_endpoints,27912
rip_top-eco_abc,wire_length_um,579734
rip_top-eco_ac,bench_cycles,8157
rip_top-eco_ac,bench_point_rate,1
rip_top-eco_ac,bench_pose_latency,51
rip_top-eco_ac,bench_stall_rate,0.054
rip_top-eco_ac,cell_area_um2,5680.21
rip_top-eco_ac,core_area_um2,132597
rip_top-eco_ac,die_area_um2,135000
rip_top-eco_ac,excepted_endpoints,1492
rip_top-eco_ac,exceptions,11
rip_top-eco_ac,hold_slack_ns,0.009994
rip_top-eco_ac,max_delays_ns,10.938
rip_top-eco_ac,period_ns,0.938
rip_top-eco_ac,power_mw,225.256
rip_top-eco_ac,setup_slack_ns,0.012859
rip_top-eco_ac,synth_cells,26034
rip_top-eco_ac,timed_endpoints,27840
rip_top-eco_ac,wire_length_um,508608
rip_top-eco_b,bench_cycles,8157
rip_top-eco_b,bench_point_rate,1
rip_top-eco_b,bench_pose_latency,51
rip_top-eco_b,bench_stall_rate,0.054
rip_top-eco_b,cell_area_um2,5883.13
rip_top-eco_b,core_area_um2,132597
rip_top-eco_b,die_area_um2,135000
rip_top-eco_b,excepted_endpoints,1496
rip_top-eco_b,exceptions,11
rip_top-eco_b,hold_slack_ns,0.009691
rip_top-eco_b,max_delays_ns,10.938
rip_top-eco_b,period_ns,0.938
rip_top-eco_b,power_mw,225.287
rip_top-eco_b,setup_slack_ns,0.00485
rip_top-eco_b,synth_cells,26713
rip_top-eco_b,timed_endpoints,27912
rip_top-eco_b,wire_length_um,579734
rip_top-eco_bc,bench_cycles,8157
rip_top-eco_bc,bench_point_rate,1
rip_top-eco_bc,bench_pose_latency,51
rip_top-eco_bc,bench_stall_rate,0.054
rip_top-eco_bc,cell_area_um2,5883.13
rip_top-eco_bc,core_area_um2,132597
rip_top-eco_bc,die_area_um2,135000
rip_top-eco_bc,excepted_endpoints,1496
rip_top-eco_bc,exceptions,11
rip_top-eco_bc,hold_slack_ns,0.009691
rip_top-eco_bc,max_delays_ns,10.938
rip_top-eco_bc,period_ns,0.938
rip_top-eco_bc,power_mw,225.295
rip_top-eco_bc,setup_slack_ns,0.00485
rip_top-eco_bc,synth_cells,26713
rip_top-eco_bc,timed_endpoints,27912
rip_top-eco_bc,wire_length_um,579734
rip_top-eco_c,bench_cycles,8157
rip_top-eco_c,bench_point_rate,1
rip_top-eco_c,bench_pose_latency,51
rip_top-eco_c,bench_stall_rate,0.054
rip_top-eco_c,cell_area_um2,5680.21
rip_top-eco_c,core_area_um2,132597
rip_top-eco_c,die_area_um2,135000
rip_top-eco_c,excepted_endpoints,1492
rip_top-eco_c,exceptions,11
rip_top-eco_c,hold_slack_ns,0.009994
rip_top-eco_c,max_delays_ns,10.938
rip_top-eco_c,period_ns,0.938
rip_top-eco_c,power_mw,225.228
rip_top-eco_c,setup_slack_ns,0.012859
rip_top-eco_c,synth_cells,26034
rip_top-eco_c,timed_endpoints,27840
rip_top-eco_c,wire_length_um,508608
