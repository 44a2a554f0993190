name,figure,value
m2s_egress,bench_credit_latency_cycles,2
m2s_egress,bench_cycles,5127
m2s_egress,bench_egress_slot_rate,2
m2s_egress,bench_ingress_slot_rate,4
m2s_egress,bench_read_latency_cycles,13
m2s_egress,bench_rwd_wait_flits,6
m2s_egress,cell_area_um2,1913.87
m2s_egress,core_area_um2,5354.69
m2s_egress,die_area_um2,5682.69
m2s_egress,excepted_endpoints,0
m2s_egress,exceptions,1
m2s_egress,hold_slack_ns,0.003756
m2s_egress,period_ns,1
m2s_egress,power_mw,30.8496
m2s_egress,setup_slack_ns,0.120305
m2s_egress,synth_cells,8595
m2s_egress,timed_endpoints,13439
m2s_egress,wire_length_um,106670
m2s_egress_eco,bench_credit_latency_cycles,2
m2s_egress_eco,bench_cycles,5127
m2s_egress_eco,bench_egress_slot_rate,2
m2s_egress_eco,bench_ingress_slot_rate,4
m2s_egress_eco,bench_read_latency_cycles,13
m2s_egress_eco,bench_rwd_wait_flits,6
m2s_egress_eco,cell_area_um2,1915.91
m2s_egress_eco,core_area_um2,5354.69
m2s_egress_eco,die_area_um2,5682.69
m2s_egress_eco,eco_cell_share_pct,0.344095
m2s_egress_eco,excepted_endpoints,0
m2s_egress_eco,exceptions,1
m2s_egress_eco,hold_slack_ns,0.004804
m2s_egress_eco,period_ns,1
m2s_egress_eco,power_mw,30.8727
m2s_egress_eco,setup_slack_ns,0.103818
m2s_egress_eco,synth_cells,8347
m2s_egress_eco,timed_endpoints,13453
m2s_egress_eco,wire_length_um,108095
m2s_ingress,bench_credit_latency_cycles,2
m2s_ingress,bench_cycles,5127
m2s_ingress,bench_egress_slot_rate,2
m2s_ingress,bench_ingress_slot_rate,4
m2s_ingress,bench_read_latency_cycles,13
m2s_ingress,cell_area_um2,7891.8
m2s_ingress,core_area_um2,19606.4
m2s_ingress,die_area_um2,20343.9
m2s_ingress,excepted_endpoints,0
m2s_ingress,exceptions,1
m2s_ingress,hold_slack_ns,0.004178
m2s_ingress,period_ns,1
m2s_ingress,power_mw,110.22
m2s_ingress,setup_slack_ns,0.00514
m2s_ingress,synth_cells,42799
m2s_ingress,timed_endpoints,44597
m2s_ingress,wire_length_um,676553
m2s_port,bench_credit_latency_cycles,2
m2s_port,bench_cycles,5127
m2s_port,bench_egress_slot_rate,2
m2s_port,bench_ingress_slot_rate,4
m2s_port,bench_read_latency_cycles,13
m2s_port,bench_rwd_wait_flits,6
m2s_port,cell_area_um2,1520.94
m2s_port,core_area_um2,54575.1
m2s_port,die_area_um2,54631.8
m2s_port,excepted_endpoints,8
m2s_port,exceptions,4
m2s_port,hold_slack_ns,0.007606
m2s_port,max_delays_ns,0.5
m2s_port,period_ns,1
m2s_port,power_mw,239.733
m2s_port,setup_slack_ns,0.006281
m2s_port,synth_cells,8443
m2s_port,timed_endpoints,11005
m2s_port,wire_length_um,106889
m2s_port_eco,bench_credit_latency_cycles,2
m2s_port_eco,bench_cycles,5127
m2s_port_eco,bench_egress_slot_rate,2
m2s_port_eco,bench_ingress_slot_rate,4
m2s_port_eco,bench_read_latency_cycles,13
m2s_port_eco,bench_rwd_wait_flits,6
m2s_port_eco,cell_area_um2,1519.85
m2s_port_eco,core_area_um2,54575.1
m2s_port_eco,die_area_um2,54631.8
m2s_port_eco,excepted_endpoints,8
m2s_port_eco,exceptions,4
m2s_port_eco,hold_slack_ns,0.007726
m2s_port_eco,max_delays_ns,0.5
m2s_port_eco,period_ns,1
m2s_port_eco,power_mw,239.824
m2s_port_eco,setup_slack_ns,0.005896
m2s_port_eco,synth_cells,8443
m2s_port_eco,timed_endpoints,11005
m2s_port_eco,wire_length_um,106868
