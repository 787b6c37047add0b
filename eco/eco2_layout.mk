# ----------------------------------------------------------------------------
# eco2_layout.mk : release 1.2 clock gates on the 1.1.1 layout
# ----------------------------------------------------------------------------

ECO2          ?= build/npml_eco2
ECO2_CPUS     ?= 5-8
ECO2_THREADS  ?= 4

# ----------------------------------------------------------------------------
# Gate table
# ----------------------------------------------------------------------------

# The table is taken against the netlist of the routed 1.1.1 database, which
# is read from its own build folder and never rebuilt here, and against the
# synthesis of the 1.2 copy.
ECO2_OLD       = build/npml_eco1/final/npml.v
ECO2_NEW      ?= $(ECO2)/synth/npml.v
ECO2_GATES     = $(ECO2)/gates.json

$(ECO2)/gates.sum: eco2-synth FORCE
	$(call stamp,$(ECO2_OLD) $(ECO2_NEW) scripts/eco2_gates.py scripts/eco_patch.py $(SLOW_LIBS))

$(ECO2_GATES): $(ECO2)/gates.sum
	taskset -c $(ECO2_CPUS) python3 scripts/eco2_gates.py --old $(ECO2_OLD) --new $(ECO2_NEW) --liberty $(SLOW_LIBS) \
	    --output $@.new > $(ECO2)/gates.log 2>&1 || { cat $(ECO2)/gates.log; rm -f $@.new; exit 1; }
	@cat $(ECO2)/gates.log
	@mv $@.new $@

.PHONY: eco2-gates
eco2-gates: $(ECO2_GATES)

# ----------------------------------------------------------------------------
# Physical ECO on the routed 1.1.1 layout
# ----------------------------------------------------------------------------

ECO2_BASE      = build/npml_eco1/final/npml.odb

ECO2_ENV       = $(LAYOUT_ENV) BUILD_DIR=$(abspath $(ECO2)) THREADS=$(ECO2_THREADS) \
                 ECO2_GATES=$(abspath $(ECO2_GATES)) \
                 ECO2_BASE=$(shell realpath -m -s --relative-to=$(abspath $(ECO2)) $(abspath $(ECO2_BASE)))

$(ECO2)/eco2.sum: $(ECO2_GATES) FORCE
	$(call stamp,$(ECO2_BASE) $(ECO2_GATES) flow/eco2.tcl scripts/eco2_gates.py flow/clocks.tcl $(STAGE_COMMON))

# The stage writes its database only when every moved sink keeps its arrival.
$(ECO2)/11_eco2.odb: $(ECO2)/eco2.sum
	$(ECO2_ENV) taskset -c $(ECO2_CPUS) $(LAYOUT) flow/eco2.tcl > $(ECO2)/eco2.log 2>&1 || { tail -30 $(ECO2)/eco2.log; exit 1; }

.PHONY: eco2-layout
eco2-layout: $(ECO2)/11_eco2.odb
