source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PROJECT)/flow/chromite_gw/legalize.tcl

# The global router leaves a few hundred overflows in the spine above the
# AXI registers, none over a partition, and the detailed router takes them
# on. The stock stage's repair after global routing is left out: every
# incremental reroute that follows it stops on those overflows (GRT-0116,
# GRT-0232 after 30 minutes with the 101 buffers that it added).
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(FLOW_LIB)/common/global_route_report.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
