name,figure,value
bus_group,bench_fragment_cycles,2
bus_group,cell_area_um2,8024.95
bus_group,core_area_um2,20619.4
bus_group,die_area_um2,21276.3
bus_group,excepted_endpoints,0
bus_group,exceptions,2
bus_group,hold_slack_ns,0.01272
bus_group,period_ns,1.241
bus_group,power_mw,38.172
bus_group,setup_slack_ns,0.022784
bus_group,synth_cells,56708
bus_group,timed_endpoints,33934
bus_group,wire_length_um,354432
chromite_gw,bench_eof_to_pma_cycles,18
chromite_gw,bench_uplink_rx_pct,100
chromite_gw,cell_area_um2,3650.98
chromite_gw,core_area_um2,110554
chromite_gw,die_area_um2,112061
chromite_gw,excepted_endpoints,652
chromite_gw,exceptions,22
chromite_gw,hold_slack_ns,0.008284
chromite_gw,max_delays_ns,1.241
chromite_gw,period_ns,1.241
chromite_gw,setup_slack_ns,0.031472
chromite_gw,synth_cells,23496
chromite_gw,timed_endpoints,16808
chromite_gw,wire_length_um,234677
