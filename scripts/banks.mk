# register banks and the share of cycles in which each loads, from the bench on a word-level netlist
BANKS_BUILD := build/own_checks/banks

register-banks-bus_group:
	python3 scripts/register_banks.py --config signoff/bus_group.toml --run test=burst \
	  --jobs 4 --out $(BANKS_BUILD)/bus_group

# the top's own logic, in the sustained traffic after the payload pool has filled
register-banks-chromite_gw:
	python3 scripts/register_banks.py --config signoff/chromite_gw.toml --run test=workload \
	  --window 5000 4000 --trace-off 'dut.u_group*.*.*' --jobs 4 --out $(BANKS_BUILD)/chromite_gw

.PHONY: register-banks-bus_group register-banks-chromite_gw
