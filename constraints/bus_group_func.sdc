set core_period 1241

# core clock at the partition's clock port
create_clock -name core_clk -period $core_period [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en holds the scan flops and clock gates in their functional state
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]

# drivers and loads of the top's side
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# every pin of the clock tree, as the top holds it in flat timing
set_max_transition -clock_path 85 [all_clocks]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# links, configuration, reset and interrupt
# Each budget is the top's share at that group of pins, the worst of the four copies at SS on the placed top with
# ideal clocks and wires estimated from placement, plus a margin for the clock tree's skew and for routing. For an
# input the share is the arrival at the pin, for an output the top's delay from the pin to its register with setup.
# The reset comes from a pipeline register that stands right above the pin.
set margin 100
set_input_delay {*}$core_edge -max [expr {245 + $margin}] [get_ports rst_n]
set_input_delay {*}$core_edge -max [expr {155 + $margin}] [get_ports up_ready]
set_input_delay {*}$core_edge -max [expr {260 + $margin}] [get_ports {dn_data* dn_last dn_valid}]
set_input_delay {*}$core_edge -max [expr {490 + $margin}] [get_ports {cfg_req_valid cfg_req_first cfg_req_data*}]
set_output_delay {*}$core_edge -max [expr {230 + $margin}] [get_ports {up_data* up_last up_valid}]
set_output_delay {*}$core_edge -max [expr {785 + $margin}] [get_ports dn_ready]
set_output_delay {*}$core_edge -max [expr {520 + $margin}] [get_ports cfg_req_ready]
set_output_delay {*}$core_edge -max [expr {380 + $margin}] [get_ports cfg_rsp_*]
set_output_delay {*}$core_edge -max [expr {425 + $margin}] [get_ports irq]
set link_inputs [get_ports {rst_n up_ready dn_data* dn_last dn_valid cfg_req_valid cfg_req_first cfg_req_data*}]
set link_outputs [get_ports {up_data* up_last up_valid dn_ready cfg_req_ready cfg_rsp_* irq}]
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -min 0 $link_outputs

# can and lin pins
# the top's 620 ps at its own pins, with 30 ps for the wire across the spine, as the first budget before flat timing
set_input_delay {*}$core_edge -max 650 [get_ports {can_rx* lin_rx*}]
set_input_delay {*}$core_edge -min 0 [get_ports {can_rx* lin_rx*}]
set_output_delay {*}$core_edge -max 650 [get_ports {can_tx* lin_tx*}]
set_output_delay {*}$core_edge -min 0 [get_ports {can_tx* lin_tx*}]

# scan pins while the chains stand still
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
