# hand-off views of both levels, written from the final databases
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_FLOW ?= $(FLOW_BUILD)
HANDOFF_DEPS ?= gds-bus_group abstract-bus_group gds-chromite_gw
# sessions run side by side on one thread each, a timing view of the top in about 4 GB
HANDOFF_JOBS ?= 4
handoff_levels := bus_group chromite_gw
# the partition's shift constraints give the same arcs as its functional ones
handoff_modes_bus_group := func
handoff_modes_chromite_gw := func shift
handoff_corners := ss tt ff
handoff_results = $(HANDOFF_FLOW)/$(1)/results/asap7/$(1)/base

# timing views on the kit's Liberty of the corner with every SRAM and the pma,
# the top's with its partitions as netlists, as flat timing reads them
handoff_partition_chromite_gw := bus_group
handoff_supplies_bus_group := VDD VSS
handoff_supplies_chromite_gw := VDD VSS VDDA
handoff_kit := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_kit_corner = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))
handoff_kit_lib = $(or $(firstword $(sort $(wildcard $(handoff_kit)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_2*.lib*))),\
  $(error no $(1) $(2) $(3) Liberty in $(handoff_kit)))
handoff_model_liberty = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT RVT,\
  $(call handoff_kit_lib,$(family),$(vt),$(call handoff_kit_corner,$(1))))) \
  $(foreach name,fakeram_256x64 fakeram7_128x64 fakeram_256x128,$(handoff_kit)/$(name).lib) \
  $(CURDIR)/views/uplink_pma_$(1).lib

handoff_gds := $(foreach level,$(handoff_levels),$(HANDOFF)/$(level).gds)
handoff_lef := $(foreach level,$(handoff_levels),$(HANDOFF)/$(level).lef)
handoff_netlist := $(foreach level,$(handoff_levels),$(HANDOFF)/$(level).v)
handoff_spef := $(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners),$(HANDOFF)/$(level)_$(corner).spef))
handoff_liberty := $(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes_$(level)),\
  $(foreach corner,$(handoff_corners),$(HANDOFF)/$(level)_$(mode)_$(corner).lib)))
handoff_sdc := $(foreach level,$(handoff_levels),$(foreach mode,func shift,$(HANDOFF)/$(level)_$(mode).sdc))
handoff_pma := $(addprefix $(HANDOFF)/,uplink_pma.lef uplink_pma_ss.lib uplink_pma_tt.lib uplink_pma_ff.lib)
handoff_budgets := $(HANDOFF)/bus_group_budgets.sdc $(HANDOFF)/bus_group_budgets.txt
handoff_groups := gds lef netlist spef liberty sdc pma budgets

define handoff_level
$(HANDOFF)/$(1).gds: $(call handoff_results,$(1))/6_final.gds | $(HANDOFF_DEPS)
	@mkdir -p $(HANDOFF)
	cp $$< $$@

$(HANDOFF)/$(1).v: $(call handoff_results,$(1))/6_final.v | $(HANDOFF_DEPS)
	@mkdir -p $(HANDOFF)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)_,$(addsuffix .spef,$(handoff_corners))) &: \
  $(call handoff_results,$(1))/6_final.odb views/extract.tcl | $(HANDOFF_DEPS)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/$(1)
	EXTRACT_DB=$(abspath $(call handoff_results,$(1)))/6_final.odb \
	  EXTRACT_SPEF='$(abspath $(addprefix $(HANDOFF)/$(1)_,$(addsuffix .spef,$(handoff_corners))))' \
	  openroad -threads 1 -no_splash -exit views/extract.tcl > $(HANDOFF_WORK)/$(1)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/extract.log; exit 1; }
	@for file in $(addprefix $(HANDOFF)/$(1)_,$(addsuffix .spef,$(handoff_corners))); do \
	  test -s $$$$file || { echo "handoff: no $$$$file"; exit 1; }; done
endef
$(foreach level,$(handoff_levels),$(eval $(call handoff_level,$(level))))

# timing views, a session for each mode and corner (views/timing_model.tcl)
define handoff_model
$(HANDOFF)/$(1)_$(2)_$(3).lib: $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_$(3).spef \
  $(foreach partition,$(handoff_partition_$(1)),$(HANDOFF)/$(partition).v $(HANDOFF)/$(partition)_$(3).spef) \
  constraints/$(1)_$(2).sdc views/timing_model.tcl $(wildcard views/$(1)_$(2)_model.tcl) | $(HANDOFF_DEPS)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	MODEL_CORNER=$(3) MODEL_LIBERTY='$$(strip $$(call handoff_model_liberty,$(3)))' MODEL_DESIGN=$(1) \
	  MODEL_NETLIST=$(abspath $(HANDOFF)/$(1).v) MODEL_SPEF=$(abspath $(HANDOFF)/$(1)_$(3).spef) \
	  $(foreach partition,$(handoff_partition_$(1)),MODEL_PARTITION=$(partition) \
	    MODEL_PARTITION_NETLIST=$(abspath $(HANDOFF)/$(partition).v) \
	    MODEL_PARTITION_SPEF=$(abspath $(HANDOFF)/$(partition)_$(3).spef)) \
	  MODEL_SDC=$(CURDIR)/constraints/$(1)_$(2).sdc MODEL_LIB=$$(abspath $$@) MODEL_WORK=$(abspath $(HANDOFF_WORK)/$(1)) \
	  MODEL_HOOK=$(abspath $(wildcard views/$(1)_$(2)_model.tcl)) MODEL_SUPPLIES='$(handoff_supplies_$(1))' \
	  sta -threads 1 -no_init -no_splash -exit views/timing_model.tcl > $(HANDOFF_WORK)/$(1)/model_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/model_$(2)_$(3).log; rm -f $$@; exit 1; }
	grep -h '^timing_model:' $(HANDOFF_WORK)/$(1)/model_$(2)_$(3).log
	test -s $$@
endef
$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes_$(level)),$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_model,$(level),$(mode),$(corner))))))

# abstracts: the partition's from its flow, the top's from its final database
$(HANDOFF)/bus_group.lef: $(call handoff_results,bus_group)/bus_group.lef | $(HANDOFF_DEPS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/chromite_gw.lef: $(call handoff_results,chromite_gw)/6_final.odb views/abstract_top.tcl | $(HANDOFF_DEPS)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/chromite_gw
	ABSTRACT_DB=$(abspath $<) ABSTRACT_LEF=$(abspath $@) \
	  openroad -threads 1 -no_splash -exit views/abstract_top.tcl > $(HANDOFF_WORK)/chromite_gw/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/chromite_gw/abstract.log; rm -f $@; exit 1; }
	grep -h 'FLW-098[0-9]' $(HANDOFF_WORK)/chromite_gw/abstract.log

# constraints by mode, as the sign-off reads them
$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/uplink_pma%: views/uplink_pma%
	@mkdir -p $(HANDOFF)
	cp $< $@

# partition budgets as its constraints state them
$(handoff_budgets) &: constraints/bus_group_func.sdc views/budgets.py
	@mkdir -p $(HANDOFF)
	python3 views/budgets.py --sdc constraints/bus_group_func.sdc \
	  --out-sdc $(HANDOFF)/bus_group_budgets.sdc --out-table $(HANDOFF)/bus_group_budgets.txt

$(foreach group,$(handoff_groups),$(eval handoff-$(group): $(handoff_$(group))))

# the manifest names each file, the target that made it and the commit
$(HANDOFF)/manifest.txt: $(foreach group,$(handoff_groups),$(handoff_$(group))) views/manifest.py
	python3 views/manifest.py --out $@ \
	  $(foreach group,$(handoff_groups),$(foreach file,$(handoff_$(group)),handoff-$(group)=$(file)))

handoff-manifest: $(HANDOFF)/manifest.txt

# each view read once in a fresh session
handoff-readback: $(HANDOFF)/manifest.txt
	python3 views/readback.py --manifest $< --jobs $(HANDOFF_JOBS) --work $(HANDOFF_WORK)/readback --out $(HANDOFF)/readback.txt

handoff: $(HANDOFF_DEPS)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-manifest HANDOFF_DEPS=
	$(MAKE) --no-print-directory handoff-readback HANDOFF_DEPS=

.PHONY: handoff handoff-manifest handoff-readback $(foreach group,$(handoff_groups),handoff-$(group))

# checks of the views: the top's Liberty against flat timing at a sample of
# its ports, and VDDA as a net of its own in the top's GDS
HANDOFF_CHECKS := build/own_checks/handoff
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
handoff_signoff_report := $(wildcard build/signoff/chromite_gw/report.json)

model-check:
	python3 scripts/model_check.py --handoff $(HANDOFF) --constraints $(HANDOFF) --jobs $(HANDOFF_JOBS) --out $(HANDOFF_CHECKS)/model

vdda-check:
	$(KLAYOUT_PYTHON) scripts/vdda_check.py --gds $(HANDOFF)/chromite_gw.gds \
	  $(if $(handoff_signoff_report),--signoff-report $(handoff_signoff_report)) --out $(HANDOFF_CHECKS)/vdda

# each must fail on its bad input for the reason given: a Liberty view with
# one arc moved, and a GDS with an M9 bar from a VDDA strap to a VDD strap
handoff_case = if $(2) > $(HANDOFF_CHECKS)/cases/$(1).log 2>&1; then \
	  echo "$(1): passed, but must fail"; exit 1; \
	elif grep -q "FAIL.*$(3)" $(HANDOFF_CHECKS)/cases/$(1).log; then \
	  grep -m1 "FAIL.*$(3)" $(HANDOFF_CHECKS)/cases/$(1).log; \
	else \
	  echo "$(1): failed for another reason"; cat $(HANDOFF_CHECKS)/cases/$(1).log; exit 1; \
	fi

model-check-case:
	@mkdir -p $(HANDOFF_CHECKS)/cases
	python3 tests/cases/model_check/edit_arc.py $(HANDOFF)/chromite_gw_func_ss.lib \
	  tests/cases/model_check/wdata_setup.json $(HANDOFF_CHECKS)/cases/chromite_gw_func_ss.lib
	@$(call handoff_case,model-check-case,python3 scripts/model_check.py --handoff $(HANDOFF) --constraints $(HANDOFF) \
	  --modes func --corners ss \
	  --liberty func_ss=$(HANDOFF_CHECKS)/cases/chromite_gw_func_ss.lib --out $(HANDOFF_CHECKS)/cases/model,\
	  func ss s_axi_wdata\[0\] setup)

vdda-check-case:
	@mkdir -p $(HANDOFF_CHECKS)/cases
	$(KLAYOUT_PYTHON) tests/cases/vdda/join_strap.py $(HANDOFF)/chromite_gw.gds $(HANDOFF_CHECKS)/cases/vdda_joined.gds
	@$(call handoff_case,vdda-check-case,$(KLAYOUT_PYTHON) scripts/vdda_check.py --gds $(HANDOFF_CHECKS)/cases/vdda_joined.gds \
	  --out $(HANDOFF_CHECKS)/cases/vdda,VDDA's bumps and VDD's bumps are on one net)

.PHONY: model-check vdda-check model-check-case vdda-check-case
