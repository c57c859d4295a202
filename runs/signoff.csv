name,figure,value
fec_channel,bench_rx_gbps,200.13
fec_channel,cell_area_um2,10591.7
fec_channel,core_area_um2,19208.7
fec_channel,die_area_um2,19862
fec_channel,excepted_endpoints,0
fec_channel,exceptions,6
fec_channel,hold_slack_ns,0.011695
fec_channel,period_ns,0.941
fec_channel,power_mw,22.4274
fec_channel,setup_slack_ns,0.035683
fec_channel,synth_cells,66929
fec_channel,timed_endpoints,54039
fec_channel,wire_length_um,385257
