set scan_period 10000
set core_period 1241

# scan clock at every root
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# pma clocks, which keep running in shift but reach only the pma's own pins past the test muxes
create_clock -name core_clk -period $core_period [get_pins u_pma/tx_clk]
create_clock -name rx_clk -period $core_period [get_pins u_pma/rx_clk]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# registers behind each test mux, taken while the pma clocks still reach them
set rx_registers [all_registers -clock rx_clk]
set core_registers [all_registers -clock core_clk]

# shift mode
# scan_mode selects scan_clk at both test muxes and holds the divider's gate open
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects the chains and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]
# the timer does not cut the unselected arm of an and-or mux by case analysis, so the pma clocks are stopped here
set_disable_timing -from A1 -to Y [get_cells {u_clk_rst/u_core_clock_mux/u_cell u_clk_rst/u_rx_clock_mux/u_cell}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the frame buffers have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# Every pin of the clock trees, at each corner. 85 ps at SS is the sign-off's 60 ps at TT at a register's clock
# pin, scaled by the kit's SS to TT transition ratio of 1.45.
set_max_transition -clock_path 85 [all_clocks]

source /opt/signoff/sdc.tcl

# every pin at 40% of the shift period, the lanes and the reset aside
set scan_edge [at_mean_arrival scan_clk]
set shift_budget [expr {0.4 * $scan_period}]
set apart {scan_clk scan_mode scan_en rst_n pma_txp pma_txn pma_rxp pma_rxn}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $apart} continue; set port }]
set outputs [lmap port [all_outputs] { if {[get_full_name $port] in $apart} continue; set port }]
set_input_delay {*}$scan_edge -max $shift_budget $inputs
set_input_delay {*}$scan_edge -min 0 $inputs
set_output_delay {*}$scan_edge -max $shift_budget $outputs
set_output_delay {*}$scan_edge -min 0 $outputs

# partition functional inputs
# Paths through the partitions' inputs other than clk, scan_en and scan_in are cut for setup and hold. scan_en is 1 in
# this mode, so every scan flop behind those pins takes SI at each scan_clk edge and neither check has a capture behind
# it. Left in, the hold check asked for delay that the functional mode's setup at the can and lin inputs cannot spare,
# and a cut of hold alone would leave those ports timed for setup without a hold check. The pins are through points,
# so that the cut holds as well where the partitions are read as netlists, and no path leaves a partition from them.
set_false_path -through [get_pins {u_group?/can_rx* u_group?/lin_rx* u_group?/dn_data* u_group?/dn_last
  u_group?/dn_valid u_group?/cfg_req_valid u_group?/cfg_req_first u_group?/cfg_req_data* u_group?/up_ready
  u_group?/rst_n}]

# reset
# rst_n is asserted asynchronously and released through a synchronizer in each domain in shift too, and the tester
# holds it apart from scan_clk's edges, so its recovery is bounded by one core period as in the functional mode
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# no hold is wanted on an asynchronous assertion
set_false_path -hold -from [get_ports rst_n]

# forwarded clock
# The divider's gate is held open in shift, so axi_clk_o carries scan_clk itself and nothing samples data on it. Its
# setup against scan_clk's own edge is cut, and its hold check stays. A generated clock does not serve here, because
# the limits hold any clock on that port to the axi_clk period.
set_false_path -setup -to [get_ports axi_clk_o]

# pma pins
# the tx launch and rx capture registers shift on scan_clk while the pma keeps its own clocks, so the words that cross
# there are bounded by one core period and never compared on an edge
set_max_delay -ignore_clock_latency $core_period -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks scan_clk]
# the pma clocks have no fixed phase to scan_clk
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks scan_clk]

# scan capture
# scan_en holds every scan flop on its scan input in shift, so the functional inputs of the scan flops between the rx
# and core registers are never captured on scan_clk. The rx tree is kept short for the pma's rx window and reaches those
# registers some 450 ps before the core tree, so their hold would read short against an edge that no capture uses.
proc scan_flop_data_pins { registers } {
  set pins {}
  foreach cell $registers {
    if { [string match SDF* [get_property $cell ref_name]] } {
      lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  return $pins
}
# a netlist from before scan insertion has no scan flop and takes neither
set core_data_pins [scan_flop_data_pins $core_registers]
set rx_data_pins [scan_flop_data_pins $rx_registers]
if { [llength $core_data_pins] && [llength $rx_data_pins] } {
  set_false_path -hold -from $rx_registers -to $core_data_pins
  set_false_path -hold -from $core_registers -to $rx_data_pins
}
