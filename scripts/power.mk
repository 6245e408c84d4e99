# power of each level by group, unit and Vt, at the workload and at light traffic
POWER_BUILD := build/own_checks/power
power_bench_sources := signoff/bus_group.toml signoff/chromite_gw.toml designs/bus_group.json design.json tb/bench_debug.py \
  scripts/workload_activity.py $(wildcard rtl/*/*.sv tb/*.sv models/*.sv) $(VECTOR_FILES)

# the partition's own estimate of its workload, beside the sign-off's figures
$(POWER_BUILD)/bus_group_workload/workload.saif: $(power_bench_sources)
	python3 scripts/workload_activity.py --config signoff/bus_group.toml --run test=burst --whole-run \
	  --jobs 4 --out $(@D)

# light traffic: the age scanner runs and one CAN bus sends now and then, with the down-link busy in 0.2% of the cycles
$(POWER_BUILD)/bus_group_light/workload.saif: $(power_bench_sources)
	python3 scripts/workload_activity.py --config signoff/bus_group.toml --run test=scanner --first 200000 --cycles 100000 \
	  --jobs 4 --out $(@D)

# light traffic at the top: register accesses only, with idle blocks on the RX line
$(POWER_BUILD)/chromite_gw_light/workload.saif: $(power_bench_sources)
	python3 scripts/workload_activity.py --config signoff/chromite_gw.toml --run test=registers --whole-run --period-ns 1.241 \
	  --trace-off 'dut.u_group*.*.*' --jobs 4 --out $(@D)

power-bus_group: $(POWER_BUILD)/bus_group_workload/workload.saif $(POWER_BUILD)/bus_group_light/workload.saif
	python3 scripts/power_table.py --config signoff/bus_group.toml --label "test=burst" \
	  --signoff build/signoff/bus_group --out $(POWER_BUILD)/bus_group_signoff
	python3 scripts/power_table.py --config signoff/bus_group.toml --label "test=burst" \
	  --activity $(POWER_BUILD)/bus_group_workload/workload.saif --out $(POWER_BUILD)/bus_group_workload
	python3 scripts/power_table.py --config signoff/bus_group.toml --label "test=scanner, cycles 200,000 to 300,000" \
	  --activity $(POWER_BUILD)/bus_group_light/workload.saif --out $(POWER_BUILD)/bus_group_light

power-chromite_gw: $(IR_ACTIVITY) $(POWER_BUILD)/chromite_gw_light/workload.saif
	python3 scripts/power_table.py --config signoff/chromite_gw.toml --label "test=workload, cycles 5,000 to 9,000" \
	  --activity $(IR_ACTIVITY) --out $(POWER_BUILD)/chromite_gw_workload
	python3 scripts/power_table.py --config signoff/chromite_gw.toml --label "test=registers" \
	  --activity $(POWER_BUILD)/chromite_gw_light/workload.saif --out $(POWER_BUILD)/chromite_gw_light

.PHONY: power-bus_group power-chromite_gw

# each must fail before any analysis: a trace of another scope, and a sign-off folder without its report
power_case = if python3 scripts/power_table.py --config signoff/bus_group.toml --label case $(2) --out $(POWER_BUILD)/cases/$(1) \
	  > $(POWER_BUILD)/cases/$(1).log 2>&1; then \
	  echo "power-case: $(1) passed, but must fail"; exit 1; \
	elif grep -q "FAIL cannot run: $(3)" $(POWER_BUILD)/cases/$(1).log; then \
	  echo "power-case: $$(cat $(POWER_BUILD)/cases/$(1).log)"; \
	else \
	  echo "power-case: $(1) failed for another reason"; cat $(POWER_BUILD)/cases/$(1).log; exit 1; \
	fi

power-case:
	@mkdir -p $(POWER_BUILD)/cases/empty
	printf '(SAIFILE (DIVIDER / ) (TIMESCALE 1 ps) (DURATION 1000)\n (INSTANCE other_bench (INSTANCE dut\n  (NET (rst_n (T0 0) (T1 1000) (TC 0))))))\n' > $(POWER_BUILD)/cases/other_scope.saif
	@$(call power_case,other_scope,--activity $(POWER_BUILD)/cases/other_scope.saif,.* has no scope bench_trace/bench/dut)
	@$(call power_case,no_report,--signoff $(POWER_BUILD)/cases/empty,.* holds no report.json with power_mw)

.PHONY: power-case
