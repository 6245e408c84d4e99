# The fabric clocks its AXI4-Lite master from axi_clk_o, and no clock of
# mode func enters at a port, so the model's AXI4-Lite and irq arcs refer to
# axi_clk_o. axi_clk takes the port as a second source pin, and the arcs are
# moved from the pma's clock edge to the port's, measured without a load.
set port [sta::get_port_pin [get_ports axi_clk_o]]
set_load 0 [get_ports axi_clk_o]
set model_edges(axi_clk_o) [get_property $port arrival_max_rise]
if { $model_edges(axi_clk_o) <= 0 } {
  error "axi_clk_o has no clock arrival"
}

delete_generated_clock [get_clocks axi_clk_o]
create_generated_clock -name axi_clk -source [get_pins u_pma/tx_clk] -edges {1 2 5} \
  [list [get_pins u_clk_rst/u_axi_clock_gate/u_cell/GCLK] $port]
set_propagated_clock [get_clocks axi_clk]
puts [format "timing_model: axi_clk_o rises %.1f ps after the pma's tx_clk" $model_edges(axi_clk_o)]
