FLOW_BUILD := build/flow
FLOW_CORES := 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
FLOW_BLOCKS := bus_group chromite_gw
include flow/common/route_margins.mk
include $(wildcard flow/*/stages.mk)

# ORFS keeps the platform's dont-use list unless it is given on the command line,
# and runs the goals of one call in order only outside a parallel make
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT=$(CURDIR) WORK_HOME=$(abspath $(FLOW_BUILD))/$(1) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
logs = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

# A stage reruns when the hash of its inputs changes. The previous stage's
# stamp is one of the inputs, so a change runs every stage after it.
define stage
	@mkdir -p $(FLOW_BUILD)/$(1)/stamps
	@set -e; stamp=$(FLOW_BUILD)/$(1)/stamps/$(2); \
	sum=$$( (cat $(sort $(3)); echo '$(FLOW_DONT_USE) $(FLOW_ARGS)') | sha256sum | cut -c1-64); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$stamp; start=$$(date +%s); \
	  { $(4); } || { echo "$(1) $(2): failed"; exit 1; }; \
	  echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/$(1)/stage_times.txt; \
	  echo $$sum > $$stamp; \
	fi
endef

# each stage hashes only the files that it reads
early_config = flow/common/config.mk flow/$(1)/config.mk
synth_files = $(call early_config,$(1)) flow/common/setup.tcl flow/common/cell_report.tcl flow/$(1)/outline.tcl $(wildcard flow/$(1)/synth_*.tcl)
floorplan_files = $(call early_config,$(1)) $(filter-out $(addprefix flow/$(1)/,abstract.tcl grid_check.tcl post_global_place.tcl \
  outline.tcl global_route.tcl eco.tcl eco_clock.tcl clock_trunks.tcl clock_balance.tcl hold.tcl legalize.tcl),$(wildcard flow/$(1)/*.tcl)) \
  $(addprefix flow/common/,macros.tcl pins.tcl scan.tcl grid_check.tcl setup.tcl)
place_files = $(call early_config,$(1)) $(wildcard flow/$(1)/grid_check.tcl flow/$(1)/post_global_place.tcl) \
  $(addprefix flow/common/,scan.tcl scan_stitch.tcl place_report.tcl timing_report.tcl cell_report.tcl setup.tcl)
late_config = flow/common/route.mk flow/common/setup.tcl flow/common/timing_report.tcl flow/common/clock_report.tcl
cts_files = $(late_config) $(addprefix flow/common/,pre_cts.tcl cts.tcl clock_taps.tcl) \
  $(wildcard flow/$(1)/clock_trunks.tcl flow/$(1)/clock_balance.tcl flow/$(1)/hold.tcl flow/$(1)/legalize.tcl)
route_files = $(late_config) flow/common/route_margins.mk flow/common/global_route_report.tcl flow/common/cell_report.tcl \
  $(wildcard flow/$(1)/legalize.tcl flow/$(1)/stages.mk flow/$(1)/global_route.tcl)
gds_files = $(late_config) flow/common/final_report.tcl flow/common/cell_report.tcl $(wildcard flow/$(1)/pre_final_report.tcl flow/$(1)/stages.mk)
rtl_bus_group := $(wildcard rtl/common/*.sv) $(wildcard rtl/bus_group/*.sv)
rtl_chromite_gw := $(rtl_bus_group) $(wildcard rtl/top/*.sv)
sdc_bus_group := constraints/bus_group_flow.sdc
sdc_chromite_gw := constraints/chromite_gw_flow.sdc
# synthesis and the floorplan read the partition's outline, placement and
# later stages its timing views too
views_chromite_gw := $(wildcard views/uplink_pma*) $(call results,bus_group)/bus_group.lef
timing_views_chromite_gw := $(addprefix $(FLOW_BUILD)/bus_group/views/bus_group_,ss.lib tt.lib ff.lib)

.PHONY: $(foreach block,$(FLOW_BLOCKS),synth-$(block) floorplan-$(block) place-$(block) cts-$(block) route-$(block) gds-$(block)) abstract-bus_group ci-flow

deps_chromite_gw := abstract-bus_group
# the top is routed, then changed by ECO (below) ahead of its GDS
last_route_chromite_gw := eco

define block_rules
synth-$(1): $$(deps_$(1))
	$$(call stage,$(1),synth,$$(rtl_$(1)) $$(sdc_$(1)) $$(views_$(1)) $$(call synth_files,$(1)),\
	  rm -rf $$(call results,$(1)) $$(call logs,$(1)) $$(call reports,$(1)) $(FLOW_BUILD)/$(1)/objects $(FLOW_BUILD)/$(1)/outline.mk && \
	  $$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth && \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/outline.tcl RUN_LOG_NAME_STEM=1_3_outline)

floorplan-$(1): synth-$(1)
	$$(call stage,$(1),floorplan,$(FLOW_BUILD)/$(1)/stamps/synth $$(views_$(1)) $$(call floorplan_files,$(1)),\
	  $$(call orfs,$(1)) do-2_1_floorplan && \
	  cp $$(call results,$(1))/2_1_floorplan.odb $$(call results,$(1))/2_2_floorplan_macro.odb && \
	  $$(call orfs,$(1)) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

place-$(1): floorplan-$(1)
	$$(call stage,$(1),place,$(FLOW_BUILD)/$(1)/stamps/floorplan $$(timing_views_$(1)) $$(call place_files,$(1)),\
	  $$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc $$(place_checks_$(1)))

# The constraints pick the register nearest the mean clock arrival as the
# reference pin of every port delay, even while the clock is unbuffered.
# OpenSTA keeps a freed delay under its old reference pin when the hook
# after the tree reads them again, and crashes (ORD-2018), so the tree
# starts from a copy without them. Before the tree they add no latency.
cts-$(1): place-$(1)
	$$(call stage,$(1),cts,$(FLOW_BUILD)/$(1)/stamps/place $$(call cts_files,$(1)),\
	  sed -i 's/ -reference_pin \[get_pins {[^}]*}\]//' $$(call results,$(1))/3_place.sdc && \
	  $$(call orfs,$(1)) do-cts $$(if $$(wildcard flow/$(1)/hold.tcl),&& \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/hold.tcl RUN_LOG_NAME_STEM=4_2_hold CORNERS=fast && \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/hold.tcl RUN_LOG_NAME_STEM=4_3_hold CORNERS=slow))

route-$(1): cts-$(1)
	$$(call stage,$(1),route,$(FLOW_BUILD)/$(1)/stamps/cts $$(call route_files,$(1)),\
	  $$(call orfs,$(1)) $$(or $$(route_steps_$(1)),do-route) $(route_margins))

gds-$(1): $$(or $$(last_route_$(1)),route)-$(1)
	$$(call stage,$(1),gds,$(FLOW_BUILD)/$(1)/stamps/$$(or $$(last_route_$(1)),route) $$(call gds_files,$(1)) $$(gds_inputs_$(1)),\
	  $$(call orfs,$(1)) do-finish do-gds $$(gds_args_$(1)))
endef
$(foreach block,$(FLOW_BLOCKS),$(eval $(call block_rules,$(block))))

# ECO on the routed top, a session a step (flow/chromite_gw/eco.tcl), each
# after a session that extracts its wires. It
# reads the routed and filled database and writes 5_route.odb again, so that
# it always starts from the router's result. Each session loads the database
# without constraints and reads the sign-off's constraints of its mode once
# the wires are extracted.
eco_steps := clock:slow hold:fast hold:slow shift_hold:fast shift_hold:slow route:slow swap:slow \
  twin:fast shift_twin:fast twin:slow twin_check:slow touchup_clock:slow touchup_hold:fast touchup_shift:fast touchup_check:slow \
  touchup_route:slow
eco_files = $(late_config) constraints/chromite_gw_func.sdc constraints/chromite_gw_shift.sdc \
  flow/common/clock_taps.tcl $(addprefix flow/chromite_gw/,eco.tcl eco_clock.tcl clock_balance.tcl legalize.tcl)
.PHONY: eco-chromite_gw
eco-chromite_gw: route-chromite_gw
	$(call stage,chromite_gw,eco,$(FLOW_BUILD)/chromite_gw/stamps/route $(eco_files),\
	  : > $(call results,chromite_gw)/5_4_eco_empty.sdc && \
	  $(foreach item,$(eco_steps),\
	    $(if $(filter route touchup_route,$(word 1,$(subst :, ,$(item)))),,ECO_EXTRACT=1 ECO_STEP=$(word 1,$(subst :, ,$(item))) \
	    $(call orfs,chromite_gw) run RUN_SCRIPT=$(CURDIR)/flow/chromite_gw/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$(subst :,_,$(item))_extract CORNERS=$(word 2,$(subst :, ,$(item))) && ) \
	    ECO_STEP=$(word 1,$(subst :, ,$(item))) \
	    $(call orfs,chromite_gw) run RUN_SCRIPT=$(CURDIR)/flow/chromite_gw/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$(subst :,_,$(item)) CORNERS=$(word 2,$(subst :, ,$(item))) && ) \
	  cp $(call results,chromite_gw)/5_4_eco_routed.odb $(call results,chromite_gw)/5_route.odb)

# Views of bus_group for the top from the routed block, written in one
# session a corner. The top's flow still reads them from abstract/.
abstract_corners := slow typical fast
abstract_links := bus_group.lef:../results/asap7/bus_group/base/bus_group.lef \
  bus_group_slow.lib:../views/bus_group_ss.lib bus_group_typical.lib:../views/bus_group_tt.lib \
  bus_group_fast.lib:../views/bus_group_ff.lib

abstract-bus_group: gds-bus_group
	$(call stage,bus_group,abstract,$(FLOW_BUILD)/bus_group/stamps/gds flow/bus_group/abstract.tcl flow/common/route.mk,\
	  rm -f $(FLOW_BUILD)/bus_group/views/*.lib $(call results,bus_group)/bus_group.lef && \
	  $(foreach corner,$(abstract_corners),\
	    $(call orfs,bus_group) run RUN_SCRIPT=$(CURDIR)/flow/bus_group/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$(corner) CORNERS=$(corner) && ) \
	  mkdir -p $(FLOW_BUILD)/bus_group/abstract && \
	  $(foreach link,$(abstract_links),ln -sf $(word 2,$(subst :, ,$(link))) $(FLOW_BUILD)/bus_group/abstract/$(word 1,$(subst :, ,$(link))) && ) \
	  test -s $(call results,bus_group)/bus_group.lef && \
	  test -s $(FLOW_BUILD)/bus_group/views/bus_group_ss.lib && \
	  test -s $(FLOW_BUILD)/bus_group/views/bus_group_tt.lib && \
	  test -s $(FLOW_BUILD)/bus_group/views/bus_group_ff.lib)

# pictures of the routed levels for the run records: a small one, one wide enough to read the
# spine, the gates' places and the east end, and the clock nets alone at the same width
IMAGE_NAME ?= route
$(foreach block,$(FLOW_BLOCKS),route-image-$(block)): route-image-%: gds-%
	LAYOUT_DB=$(call results,$*)/6_final.odb LAYOUT_PNG=runs/$*_$(IMAGE_NAME).png LAYOUT_WIDTH=300 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/layout_image.tcl
	LAYOUT_DB=$(call results,$*)/6_final.odb LAYOUT_PNG=runs/$*_$(IMAGE_NAME)_wide.png LAYOUT_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/layout_image.tcl
	LAYOUT_DB=$(call results,$*)/6_final.odb LAYOUT_PNG=runs/$*_$(IMAGE_NAME)_clock.png LAYOUT_WIDTH=1600 LAYOUT_CLOCK=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/layout_image.tcl
	test -s runs/$*_$(IMAGE_NAME).png && test -s runs/$*_$(IMAGE_NAME)_wide.png && test -s runs/$*_$(IMAGE_NAME)_clock.png
.PHONY: $(foreach block,$(FLOW_BLOCKS),route-image-$(block))

# CI: bus_group through global placement, then the floorplan and scan check
ci_log = $(call logs,bus_group)/3_9_ci_checks.log
ci_items := unconstrained_endpoints unclocked_registers illegal_macros unconnected_supply

ci-flow: floorplan-bus_group
	$(call stage,bus_group,global_place,$(FLOW_BUILD)/bus_group/stamps/floorplan $(call place_files,bus_group),\
	  $(call orfs,bus_group) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call orfs,bus_group) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=3_9_ci_checks
	@set -e; status=0; \
	for log in $(call logs,bus_group)/1_synth.log $(ci_log); do \
	  test -s $$log || { echo "ci-flow: missing $$log"; exit 1; }; \
	  if grep -E 'STA-0(349|350|351|352|363|366|367|471|472|473)|not found\.' $$log; then \
	    echo "ci-flow: a constraint matches nothing ($$log)"; status=1; fi; \
	done; \
	for item in $(ci_items); do \
	  count=$$(sed -n "s/^ci: $$item \([0-9]*\)$$/\1/p" $(ci_log)); \
	  if [ -z "$$count" ]; then echo "ci-flow: no $$item in $(ci_log)"; status=1; \
	  elif [ "$$count" != 0 ]; then echo "ci-flow: $$item $$count"; status=1; \
	  else echo "ci-flow: $$item 0"; fi; \
	done; \
	exit $$status
	python3 scripts/check_floorplan.py bus_group --config flow/bus_group/config.mk \
	  --floorplan $(call results,bus_group)/2_floorplan.odb --placed $(call results,bus_group)/3_3_place_gp.odb

define check_rules
check-floorplan-$(1):
	python3 scripts/check_floorplan.py $(1) --config flow/$(1)/config.mk \
	  --floorplan $$(call results,$(1))/2_floorplan.odb --placed $$(call results,$(1))/3_place.odb
endef
$(foreach block,$(FLOW_BLOCKS),$(eval $(call check_rules,$(block))))
.PHONY: $(foreach block,$(FLOW_BLOCKS),check-floorplan-$(block))

# the nets across the top's spine by function, on its placed database
spine-cuts-chromite_gw:
	SPINE_DB=$(call results,chromite_gw)/3_place.odb openroad -no_splash -exit scripts/spine_cuts.tcl
.PHONY: spine-cuts-chromite_gw
