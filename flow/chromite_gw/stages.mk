# The partition's layout goes into the top's GDS. The SRAMs and the PMA have
# no layout of their own, only their abstracts.
gds_inputs_chromite_gw = $(call results,bus_group)/6_final.gds
gds_args_chromite_gw = ADDITIONAL_GDS=$(CURDIR)/$(call results,bus_group)/6_final.gds GDS_ALLOW_EMPTY='fakeram.*|uplink_pma'

# the top's global routing is its own script, ahead of the stock detailed routing
route_steps_chromite_gw = run RUN_SCRIPT=$(CURDIR)/flow/chromite_gw/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt && \
  $(call orfs,chromite_gw) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the supply check once every cell stands on a row; it stops the flow
place_checks_chromite_gw = && $(call orfs,chromite_gw) run RUN_SCRIPT=$(CURDIR)/flow/chromite_gw/grid_check.tcl RUN_LOG_NAME_STEM=3_6_grid
