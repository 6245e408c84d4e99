# the project's own sign-off scripts, on the stage named by OWN_STAGE
OWN_STAGE ?= 6_final
OWN_BUILD := build/own_checks
OWN_BLOCKS := bus_group chromite_gw
own_results = build/flow/$(1)/results/asap7/$(1)/base
own_design = $(or $(wildcard $(call own_results,$(1))/$(OWN_STAGE).v),$(call own_results,$(1))/$(OWN_STAGE).odb)
own_srams := fakeram_256x64 fakeram7_128x64 fakeram_256x128
own_sram_libs := $(foreach name,$(own_srams),--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

.PHONY: own-checks own-checks-cases flat-timing shift-capture partition-pins \
  $(foreach block,$(OWN_BLOCKS),scan-shift-$(block) vt-share-$(block) clock-slew-$(block))

scan-shift-bus_group:
	python3 scripts/scan_shift.py bus_group --netlist $(call own_design,bus_group) \
	  --chains 4 --clock clk --hold scan_en=1 --hold rst_n=1 \
	  $(own_sram_libs) --out $(OWN_BUILD)/scan_bus_group

# the partition's chains 4g+4 to 4g+7 run through u_group<g>, so its netlist is simulated inside the top
scan-shift-chromite_gw:
	python3 scripts/scan_shift.py chromite_gw --netlist $(call own_design,chromite_gw) \
	  --partition $(call own_design,bus_group) \
	  --chains 20 --clock scan_clk --hold scan_mode=1 --hold scan_en=1 --hold rst_n=1 \
	  $(own_sram_libs) --liberty views/uplink_pma_ss.lib \
	  --out $(OWN_BUILD)/scan_chromite_gw

# the proof behind the shift mode's hold exception on the scan flops' functional inputs
own_seq_libs := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib
shift-capture:
	python3 scripts/shift_capture.py --netlist $(call own_results,chromite_gw)/$(OWN_STAGE).v \
	  --partition-netlist $(call own_results,bus_group)/$(OWN_STAGE).v --liberty '$(own_seq_libs)'

# the proof behind the exceptions at the partitions' pins, scan_in in func and the other inputs in shift
own_kit_libs := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*
partition-pins:
	python3 scripts/partition_pins.py --netlist $(call own_results,bus_group)/$(OWN_STAGE).v \
	  --liberty '$(own_kit_libs)' $(own_sram_libs)

flat-timing:
	python3 scripts/flat_timing.py --stage $(OWN_STAGE) --jobs 4 --out $(OWN_BUILD)/flat_timing

# each level's clock pins against its own constraints' clock path limit, in every mode at SS, TT and FF
$(addprefix clock-slew-,$(OWN_BLOCKS)): clock-slew-%:
	python3 scripts/flat_timing.py --level $* --stage $(OWN_STAGE) --jobs 3 --out $(OWN_BUILD)/clock_slew_$*

$(addprefix vt-share-,$(OWN_BLOCKS)): vt-share-%:
	python3 scripts/vt_share.py $* $(call own_results,$*)/$(OWN_STAGE).odb

# every script runs, and the target fails if any of them failed
own-checks:
	@status=0; \
	for target in $(foreach block,$(OWN_BLOCKS),scan-shift-$(block) vt-share-$(block) check-floorplan-$(block) clock-slew-$(block)) \
	  flat-timing shift-capture partition-pins ir-chromite_gw vdda-check model-check; do \
	  $(MAKE) --no-print-directory $$target OWN_STAGE=$(OWN_STAGE) || { echo "own-checks: $$target failed"; status=1; }; \
	done; \
	exit $$status

# each script must fail on its bad input, for the reason given; the last case times placed databases
OWN_CASE_FLOW ?= build/flow
own-checks-cases:
	@status=0; \
	expect_fail() { reason=$$1; shift; \
	  if "$$@" > $(OWN_BUILD)/cases.log 2>&1; then echo "own-checks-cases: passed, but must fail: $$*"; status=1; \
	  elif grep -q "FAIL.*$$reason" $(OWN_BUILD)/cases.log; then echo "own-checks-cases: $$(grep -m1 "FAIL.*$$reason" $(OWN_BUILD)/cases.log)"; \
	  else echo "own-checks-cases: failed without '$$reason': $$*"; cat $(OWN_BUILD)/cases.log; status=1; fi; }; \
	mkdir -p $(OWN_BUILD); \
	python3 scripts/scan_shift.py scan_case --netlist tests/cases/scan/scan_case.v --chains 2 --clock clk \
	  --hold scan_en=1 --out $(OWN_BUILD)/cases/scan_good || status=1; \
	expect_fail "broken after 2 flops" python3 scripts/scan_shift.py scan_case --netlist tests/cases/scan/scan_case_broken.v \
	  --chains 2 --clock clk --hold scan_en=1 --out $(OWN_BUILD)/cases/scan_broken; \
	expect_fail "scan_out\[0\] has 2 drivers" python3 scripts/scan_shift.py scan_case --netlist tests/cases/scan/scan_case_tied.v \
	  --chains 2 --clock clk --hold scan_en=1 --out $(OWN_BUILD)/cases/scan_tied; \
	expect_fail "never gives the pattern back" python3 scripts/scan_shift.py scan_case --netlist tests/cases/scan/scan_case.v \
	  --chains 2 --clock clk --hold scan_en=0 --out $(OWN_BUILD)/cases/scan_enable_low; \
	expect_fail "not 3 bits wide" python3 scripts/scan_shift.py scan_case --netlist tests/cases/scan/scan_case.v \
	  --chains 3 --clock clk --hold scan_en=1 --out $(OWN_BUILD)/cases/scan_ports; \
	expect_fail "SLVT 50.0%" python3 scripts/vt_share.py vt_case tests/cases/vt/vt_case.v; \
	python3 scripts/shift_capture.py --netlist tests/cases/shift/plain_case.v --liberty '$(own_seq_libs)' || status=1; \
	expect_fail "INVx1_ASAP7_75t_L enable_restore drives it" python3 scripts/shift_capture.py \
	  --netlist tests/cases/shift/shift_case.v --liberty '$(own_seq_libs)'; \
	expect_fail "depends on D with SE at 1" python3 scripts/shift_capture.py \
	  --netlist tests/cases/shift/plain_case.v --liberty tests/cases/shift/data_flop.lib; \
	expect_fail "SE of gate bank_gate takes none of scan_en, scan_mode" python3 scripts/shift_capture.py \
	  --netlist tests/cases/shift/gate_case.v --liberty '$(own_seq_libs)'; \
	python3 scripts/partition_pins.py --netlist tests/cases/partition_pins/pins_case.v \
	  --liberty '$(own_kit_libs)' $(own_sram_libs) || status=1; \
	expect_fail "scan_in\[1\] reaches D of SDFHx1_ASAP7_75t_L second" python3 scripts/partition_pins.py \
	  --netlist tests/cases/partition_pins/pins_scan_data.v --liberty '$(own_kit_libs)' $(own_sram_libs); \
	expect_fail "can_rx\[1\] reaches pin ce_in of fakeram_256x64" python3 scripts/partition_pins.py \
	  --netlist tests/cases/partition_pins/pins_sram.v --liberty '$(own_kit_libs)' $(own_sram_libs); \
	expect_fail "rst_n reaches the output port can_tx" python3 scripts/partition_pins.py \
	  --netlist tests/cases/partition_pins/pins_feedthrough.v --liberty '$(own_kit_libs)' $(own_sram_libs); \
	python3 scripts/flat_timing.py --case annotation_case tests/cases/flat_timing/annotation_case.v \
	  tests/cases/flat_timing/annotation_case.spef --out $(OWN_BUILD)/cases/flat_annotation || status=1; \
	expect_fail "unannotated drivers have loads: u_part/data_out (1 load)" python3 scripts/flat_timing.py \
	  --case annotation_case tests/cases/flat_timing/annotation_case.v tests/cases/flat_timing/annotation_missing.spef \
	  --out $(OWN_BUILD)/cases/flat_annotation_missing; \
	expect_fail "missing" python3 scripts/flat_timing.py --stage 6_final --flow $(OWN_BUILD)/cases/no_flow \
	  --out $(OWN_BUILD)/cases/flat_missing; \
	expect_fail "no_such_pin' not found" python3 scripts/flat_timing.py --stage 3_place --corners FF --modes func \
	  --flow $(OWN_CASE_FLOW) --constraints tests/cases/flat_timing --out $(OWN_BUILD)/cases/flat_unmatched; \
	expect_fail "clock pins over 30 ps of slew" python3 scripts/flat_timing.py --stage 6_final --corners FF --modes func \
	  --flow $(OWN_CASE_FLOW) --clock-slew-limit 30 --out $(OWN_BUILD)/cases/flat_clock_slew; \
	expect_fail "clock pins over 30 ps of slew" python3 scripts/flat_timing.py --level bus_group --stage 6_final \
	  --corners FF --modes func --flow $(OWN_CASE_FLOW) --clock-slew-limit 30 --out $(OWN_BUILD)/cases/level_clock_slew; \
	expect_fail "sets 0 different clock path transition limits" python3 scripts/flat_timing.py --level bus_group \
	  --stage 6_final --corners FF --modes func --flow $(OWN_CASE_FLOW) --constraints tests/cases/clock_slew \
	  --out $(OWN_BUILD)/cases/level_no_limit; \
	$(MAKE) --no-print-directory ir-case-chromite_gw || status=1; \
	exit $$status

# the top's bump sites in its sign-off configuration, from the routed grid
bump-sources:
	python3 scripts/bump_sources.py $(call own_results,chromite_gw)/6_final.odb --config signoff/chromite_gw.toml
.PHONY: bump-sources
