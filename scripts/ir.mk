# the top's static drop at its bumps, which the sign-off's own check does not reach
IR_BUILD := build/own_checks/ir
IR_ACTIVITY := $(IR_BUILD)/activity/workload.saif
ir_bench_sources := design.json signoff/chromite_gw.toml tb/bench_debug.py scripts/workload_activity.py \
  $(wildcard rtl/*/*.sv tb/*.sv models/*.sv) $(VECTOR_FILES)

# the workload's activity of the top's own logic, traced on the RTL after the payload pool has filled
$(IR_ACTIVITY): $(ir_bench_sources)
	python3 scripts/workload_activity.py --config signoff/chromite_gw.toml --run test=workload \
	  --first 5000 --cycles 4000 --line-rate --trace-off 'dut.u_group*.*.*' --jobs 4 --out $(IR_BUILD)/activity

ir-activity-chromite_gw: $(IR_ACTIVITY)

# a copy of the routed top can be checked by pointing these at it
IR_RESULTS ?= build/flow/chromite_gw/results/asap7/chromite_gw/base
IR_PARTITION_LIBERTY ?= build/flow/bus_group/views/bus_group_tt.lib
IR_RUNS ?= runs/signoff.csv

ir-chromite_gw: $(IR_ACTIVITY)
	python3 scripts/ir_drop.py --config signoff/chromite_gw.toml \
	  --results $(IR_RESULTS) --stage $(or $(OWN_STAGE),6_final) --partition-liberty $(IR_PARTITION_LIBERTY) \
	  --runs $(IR_RUNS) --activity $(IR_ACTIVITY) --threads 4 --out $(IR_BUILD)

# each must fail before any analysis: the configuration without its bump sites,
# and a trace without the top's scope
ir_case = if python3 scripts/ir_drop.py $(2) --out $(IR_BUILD)/cases/$(1) > $(IR_BUILD)/cases/$(1).log 2>&1; then \
	  echo "ir-case-chromite_gw: $(1) passed, but must fail"; exit 1; \
	elif grep -q "FAIL cannot run: $(3)" $(IR_BUILD)/cases/$(1).log; then \
	  echo "ir-case-chromite_gw: $$(cat $(IR_BUILD)/cases/$(1).log)"; \
	else \
	  echo "ir-case-chromite_gw: $(1) failed for another reason"; cat $(IR_BUILD)/cases/$(1).log; exit 1; \
	fi

ir-case-chromite_gw:
	@mkdir -p $(IR_BUILD)/cases
	sed '/^sources\./d' signoff/chromite_gw.toml > $(IR_BUILD)/cases/no_sources.toml
	@$(call ir_case,no_sources,--config $(IR_BUILD)/cases/no_sources.toml,no \[power\] sources)
	printf '(SAIFILE (DIVIDER / ) (TIMESCALE 1 ps) (DURATION 1000)\n (INSTANCE other_bench (INSTANCE dut\n  (NET (rst_n (T0 0) (T1 1000) (TC 0))))))\n' > $(IR_BUILD)/cases/other_scope.saif
	@$(call ir_case,other_scope,--activity $(IR_BUILD)/cases/other_scope.saif,.* has no scope bench_trace/bench/dut)

.PHONY: ir-activity-chromite_gw ir-chromite_gw ir-case-chromite_gw
