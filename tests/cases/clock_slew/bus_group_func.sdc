# the partition's clock with no transition limit on its clock path
create_clock -name core_clk -period 1241 [get_ports clk]
set_propagated_clock [all_clocks]
