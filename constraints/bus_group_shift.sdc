set scan_period 10000

# scan clock at the partition's clock port
create_clock -name scan_clk -period $scan_period [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en selects the chains and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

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

# every pin at 40% of the shift period
set scan_edge [at_mean_arrival scan_clk]
set shift_budget [expr {0.4 * $scan_period}]
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk scan_en}} continue; set port }]
set_input_delay {*}$scan_edge -max $shift_budget $inputs
set_input_delay {*}$scan_edge -min 0 $inputs
set_output_delay {*}$scan_edge -max $shift_budget [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
