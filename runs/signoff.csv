name,figure,value
bus_group,bench_fragment_cycles,2
bus_group,cell_area_um2,7675.66
bus_group,core_area_um2,19509.4
bus_group,die_area_um2,20154.2
bus_group,excepted_endpoints,0
bus_group,exceptions,2
bus_group,hold_slack_ns,0.007653
bus_group,period_ns,1.241
bus_group,power_mw,21.5248
bus_group,setup_slack_ns,0.035867
bus_group,synth_cells,49932
bus_group,timed_endpoints,34612
bus_group,wire_length_um,307885
chromite_gw,bench_eof_to_pma_cycles,18
chromite_gw,bench_uplink_rx_pct,100
chromite_gw,cell_area_um2,3631.19
chromite_gw,core_area_um2,105854
chromite_gw,die_area_um2,107312
chromite_gw,excepted_endpoints,660
chromite_gw,exceptions,22
chromite_gw,hold_slack_ns,0.001403
chromite_gw,max_delays_ns,1.241
chromite_gw,period_ns,1.241
chromite_gw,setup_slack_ns,0.0285
chromite_gw,synth_cells,21413
chromite_gw,timed_endpoints,16908
chromite_gw,wire_length_um,237613
