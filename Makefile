# chromite-GW build entry points; each area keeps its rules in its own file
SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard formal/*.mk)
include $(wildcard model/*.mk)
include $(wildcard views/*.mk)
include $(wildcard scripts/*.mk)

help:
	@echo "targets: sim sim-group vectors model synth place signoff views check"
.PHONY: help

# continuous integration, called by .ci/run
SIGNOFF_CORES ?= 8
CI_CORES ?= 4
CI_CHECKS ?= lock,design,bench,coverage,mutants
ci_top := build/ci/chromite_gw
ci_top_netlist := $(ci_top)/results/asap7/chromite_gw/base/1_2_yosys.v
ci_libs := $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib) \
  $(CURDIR)/views/uplink_pma_ss.lib
ci_rtl := $(foreach folder,common top bus_group,$(sort $(wildcard $(CURDIR)/rtl/$(folder)/*.sv)))

# the top's mutants take longest, so they get the most cores
ci_cores_bus_group := $(CI_CORES)
ci_cores_chromite_gw := 8

ci-bench-%:
	signoff run signoff/$*.toml -j $(ci_cores_$*) --only $(CI_CHECKS) --out build/signoff/ci-$*

ci-early-bus_group: ci-flow
	signoff run signoff/bus_group.toml -j $(CI_CORES) --early build/flow/bus_group/results/asap7/bus_group/base/3_3_place_gp.odb --out build/signoff/early-bus_group

# the top's netlist for its early check, with the partition a black box read
# from its RTL, so that CI needs no layout of the partition
ci-synth-chromite_gw:
	rm -rf $(ci_top)
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/chromite_gw/config.mk PROJECT=$(CURDIR) \
	  NUM_CORES=$(CI_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' WORK_HOME=$(CURDIR)/$(ci_top) \
	  SYNTH_CANONICALIZE_TCL=$(CURDIR)/flow/chromite_gw/ci_synth.tcl ADDITIONAL_LIBS='$(ci_libs)' VERILOG_FILES='$(ci_rtl)' \
	  do-yosys-canonicalize do-yosys
	test -s $(ci_top_netlist)

ci-early-chromite_gw: ci-synth-chromite_gw
	signoff run signoff/chromite_gw.toml -j $(CI_CORES) --early $(ci_top_netlist) --out build/signoff/early-chromite_gw

ci:
	$(MAKE) -j 4 --output-sync=target ci-bench-bus_group ci-bench-chromite_gw ci-early-bus_group ci-early-chromite_gw

.PHONY: ci ci-early-bus_group ci-early-chromite_gw ci-synth-chromite_gw

# every level from a clean checkout, then the sign-off command and the project's own checks; a level that fails
# does not stop the others, and the target fails at the end
signoff: handoff
	status=0; \
	signoff run signoff/bus_group.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/chromite_gw.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

.PHONY: handoff signoff
