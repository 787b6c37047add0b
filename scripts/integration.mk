# ----------------------------------------------------------------------------
# integration.mk : tables of the integration notes
# ----------------------------------------------------------------------------

ifndef LAYOUT
include tools/tools.mk
endif

BUILD            ?= build/npml
INTEGRATION       = $(BUILD)/integration
INTEGRATION_CPUS ?= 12
PORT_LOADS_DEF   ?= $(BUILD)/final/npml.def
PORT_LOADS_SPEF  ?= $(BUILD)/handoff/npml.spef

.PHONY: port-loads

# ----------------------------------------------------------------------------
# Input loads at SS
# ----------------------------------------------------------------------------

port-loads:
	@for file in $(PORT_LOADS_DEF) $(PORT_LOADS_SPEF); do \
	    test -f $$file || { echo "port-loads: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(INTEGRATION) && rm -f $(INTEGRATION)/port_loads.txt
	FLOW_DIR=$(CURDIR)/flow DEF=$(abspath $(PORT_LOADS_DEF)) SPEF=$(abspath $(PORT_LOADS_SPEF)) \
	PORT_LOADS=$(abspath $(INTEGRATION))/port_loads.txt \
	taskset -c $(INTEGRATION_CPUS) $(LAYOUT) scripts/port_loads.tcl > $(INTEGRATION)/port_loads.log 2>&1 || \
	    { tail -5 $(INTEGRATION)/port_loads.log; exit 1; }
	@sed -n '/^=/,/^$$/p' $(INTEGRATION)/port_loads.txt
