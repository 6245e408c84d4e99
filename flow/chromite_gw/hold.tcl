source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_LIB)/common/setup.tcl
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With both corners in one session a generated clock's latency carries the
# slow corner's delays, so hold into the divided clock's registers read
# 415 ps short at the fast corner and the tree stage's repair gave up. The
# divided clock's gate is balanced and the hold misses are repaired again
# here with the fast corner alone.
# The slow corner gets a pass of its own after the fast one, for the RX
# capture registers, whose short tree makes the PMA's 60 ps window tightest
# at SS.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 990 "hold repair wants one corner a session, not $::env(CORNERS)"
}

# the divided clock's gate, balanced at the fast corner alone
if { $::env(CORNERS) == "fast" } {
  set ::balance_procs_only 1
  source $::env(FLOW_LIB)/chromite_gw/clock_balance.tcl
  set ::balance_scene fast
  balance_gate 5.0
}

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
