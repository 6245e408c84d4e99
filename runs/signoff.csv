name,figure,value
bus_group,bench_fragment_cycles,2
bus_group,cell_area_um2,8042.5
bus_group,core_area_um2,20620.1
bus_group,die_area_um2,21267.7
bus_group,excepted_endpoints,0
bus_group,exceptions,2
bus_group,hold_slack_ns,0.005801
bus_group,period_ns,1.241
bus_group,power_mw,38.2862
bus_group,setup_slack_ns,0.008825
bus_group,synth_cells,56708
bus_group,timed_endpoints,33934
bus_group,wire_length_um,351971
chromite_gw,bench_eof_to_pma_cycles,16
chromite_gw,bench_uplink_rx_pct,100
chromite_gw,cell_area_um2,4044.64
chromite_gw,core_area_um2,116337
chromite_gw,die_area_um2,118005
chromite_gw,excepted_endpoints,640
chromite_gw,exceptions,20
chromite_gw,hold_slack_ns,-0.032274
chromite_gw,max_delays_ns,1.241
chromite_gw,period_ns,1.241
chromite_gw,setup_slack_ns,-0.015747
chromite_gw,synth_cells,23052
chromite_gw,timed_endpoints,16672
chromite_gw,wire_length_um,356696
