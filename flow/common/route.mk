# clock tree: repair follows in the hook with the tree in the constraints
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_LIB)/common/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_LIB)/common/cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Hold margin covers the flow's session with both corners against sign-off's
# one corner at a time (5 ps on the first routed partition), and hold inside
# a partition reading a few picoseconds worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 16

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/common/global_route_report.tcl

# final report: parasitics for each corner
export POST_FINAL_REPORT_TCL = $(FLOW_LIB)/common/final_report.tcl

# views of a hardened block for the level above, from the routed block
export ABSTRACT_STAGE = 6_final
export VIEWS_DIR = $(WORK_HOME)/views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
