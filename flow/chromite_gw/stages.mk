# The partition's layout goes into the top's GDS. The SRAMs and the PMA have
# no layout of their own, only their abstracts.
gds_inputs_chromite_gw = $(call results,bus_group)/6_final.gds
gds_args_chromite_gw = ADDITIONAL_GDS=$(CURDIR)/$(call results,bus_group)/6_final.gds GDS_ALLOW_EMPTY='fakeram.*|uplink_pma'

# Global routing leaves a few hundred overflows in the spine above the AXI
# registers, none over a partition, and the detailed router takes them on.
route_args_chromite_gw = GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion'
