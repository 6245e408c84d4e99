# every bench run traced at the ports on a reference commit and on the working tree, compared cycle by cycle
REFERENCE ?= 650cca4
PORT_TRACE_BUILD ?= build/own_checks/port_trace

.PHONY: port-trace-bus_group port-trace-chromite_gw

port-trace-bus_group port-trace-chromite_gw: port-trace-%:
	python3 scripts/port_trace_compare.py --config signoff/$*.toml --reference $(REFERENCE) \
	  --jobs 4 --out $(PORT_TRACE_BUILD)/$*
