set core_period 1241
set axi_period [expr {2 * $core_period}]
set clock_gate_out u_clk_rst/u_axi_clock_gate/u_cell/GCLK

# core clock, rooted at the pma's own tx clock output
# it is created on the macro pin rather than on the test mux, so that the pma's tx_data checks see the whole insertion delay
create_clock -name core_clk -period $core_period [get_pins u_pma/tx_clk]

# axi clock, the gate passes one core pulse in two
create_generated_clock -name axi_clk -source [get_pins u_pma/tx_clk] -edges {1 2 5} [get_pins $clock_gate_out]
create_generated_clock -name axi_clk_o -source [get_pins $clock_gate_out] -divide_by 1 [get_ports axi_clk_o]

# recovered rx clock, 200 ppm from core
create_clock -name rx_clk -period $core_period [get_pins u_pma/rx_clk]

set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_mode selects the pma clocks at the test muxes and releases the divider's gate
set_case_analysis 0 [get_ports scan_mode]
# scan_en holds the scan flops and clock gates in their functional state
set_case_analysis 0 [get_ports scan_en]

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

# axi4-lite and interrupt on axi_clk
set axi_edge [at_mean_arrival axi_clk]
set_input_delay {*}$axi_edge -max 1120 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_edge -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_edge -max 1120 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_edge -min 0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_edge -max 1000 [get_ports irq]
set_output_delay {*}$axi_edge -min 0 [get_ports irq]

# can and lin pins on core_clk
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 620 [get_ports {can_rx* lin_rx*}]
set_input_delay {*}$core_edge -min 0 [get_ports {can_rx* lin_rx*}]
set_output_delay {*}$core_edge -max 620 [get_ports {can_tx* lin_tx*}]
set_output_delay {*}$core_edge -min 0 [get_ports {can_tx* lin_tx*}]

# scan pins while the chains stand still
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# partition scan inputs
# Paths through the partitions' scan inputs are cut for setup and hold. scan_en is 0 in this mode, so every scan flop
# behind those pins takes D at each core_clk edge and neither check has a capture behind it. Left in, the setup check
# fought the shift mode's hold repair on the same wires. The pins are through points, so that the cut holds as well
# where the partitions are read as netlists.
set_false_path -through [get_pins u_group?/scan_in*]

# reset
# rst_n is asserted asynchronously and released through a synchronizer in each domain, so its recovery is bounded by one
# core period instead of being timed against a clock that the board does not share
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# no hold is wanted on an asynchronous assertion
set_false_path -hold -from [get_ports rst_n]

# rx crossing
# gray pointers, fifo rows, the lock status and the rx reset handshake pass between rx_clk and core_clk through
# synchronizers or behind them, so each path is bounded by one core period and never compared on an edge
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks rx_clk]
# the two clocks have no fixed phase, so hold between them has no meaning
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
