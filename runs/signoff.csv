name,figure,value
fec_channel,bench_rx_gbps,200.09
fec_channel,cell_area_um2,10453.1
fec_channel,core_area_um2,19208.7
fec_channel,die_area_um2,19862
fec_channel,excepted_endpoints,0
fec_channel,exceptions,6
fec_channel,hold_slack_ns,0.011336
fec_channel,period_ns,0.941
fec_channel,power_mw,21.9229
fec_channel,setup_slack_ns,0.036699
fec_channel,synth_cells,66929
fec_channel,timed_endpoints,54039
fec_channel,wire_length_um,382443
keila_fec,bench_fec_latency_cycles,73
keila_fec,bench_rx_gbps,200.09
keila_fec,bench_tx_rate_16_ports_pct,14.6
keila_fec,bench_tx_rate_4_ports_pct,49.8
keila_fec,cell_area_um2,14850.4
keila_fec,core_area_um2,169311
keila_fec,die_area_um2,172985
keila_fec,excepted_endpoints,2372
keila_fec,exceptions,35
keila_fec,hold_slack_ns,0.008602
keila_fec,max_delays_ns,5.646
keila_fec,period_ns,0.941
keila_fec,power_mw,318.11
keila_fec,setup_slack_ns,0
keila_fec,synth_cells,50021
keila_fec,timed_endpoints,116744
keila_fec,wire_length_um,1.17521e+06
keila_fec_eco,bench_fec_latency_cycles,73
keila_fec_eco,bench_rx_gbps,200.09
keila_fec_eco,bench_tx_rate_16_ports_pct,14.6
keila_fec_eco,bench_tx_rate_4_ports_pct,49.8
keila_fec_eco,cell_area_um2,14840.2
keila_fec_eco,core_area_um2,169311
keila_fec_eco,die_area_um2,172985
keila_fec_eco,excepted_endpoints,2364
keila_fec_eco,exceptions,35
keila_fec_eco,hold_slack_ns,0.008343
keila_fec_eco,max_delays_ns,5.646
keila_fec_eco,period_ns,0.941
keila_fec_eco,power_mw,317.867
keila_fec_eco,setup_slack_ns,0
keila_fec_eco,synth_cells,50021
keila_fec_eco,timed_endpoints,116744
keila_fec_eco,wire_length_um,1.1753e+06
