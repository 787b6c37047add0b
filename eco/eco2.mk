# ----------------------------------------------------------------------------
# eco2.mk : release 1.2 clock gating, as an ECO on the 1.1.1 layout
# ----------------------------------------------------------------------------

ECO2          ?= build/npml_eco2
ECO2_SRC       = $(ECO2)/src
ECO2_PATCHES   = $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCES   = design.json $(shell find rtl model tb tests -type f | sort)

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The 1.2 patches apply after those of 1.1, to a copy whose design.json names
# its files from the project's root, as the sign-off reads them.
$(ECO2)/src.sum: FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO2_PATCHES))

# The copy is made aside and then synchronized file by file, so that a run
# that reads the copy meanwhile never finds a file missing.
$(ECO2)/design.json: $(ECO2)/src.sum
	@rm -rf $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new $(ECO2_SRC)
	@cp -r --parents $(ECO2_SOURCES) $(ECO2_SRC).new/
	@for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -d $(ECO2_SRC).new < $$patch || { echo "eco2: $$patch does not apply"; rm -rf $(ECO2_SRC).new; exit 1; }; \
	done
	@rsync -a --delete --checksum $(ECO2_SRC).new/ $(ECO2_SRC)/ && rm -rf $(ECO2_SRC).new
	@python3 -c 'import json, sys; root = sys.argv[1]; \
	design = json.load(open(root + "/design.json")); \
	design["files"] = [root + "/" + name for name in design["files"]]; \
	design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	design["model"] = root + "/" + design["model"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO2_SRC) $@

.PHONY: eco2-src
eco2-src: $(ECO2)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

.PHONY: eco2-synth
eco2-synth: $(ECO2)/design.json
	@$(MAKE) --no-print-directory BUILD=$(ECO2) DESIGN=$(ECO2)/design.json synth

# ----------------------------------------------------------------------------
# Final views of the 1.2 layout
# ----------------------------------------------------------------------------

# The gate stage stands in eco2_layout.mk. The repair and final stages of
# flow/flow.mk read 9_route.odb of their build folder, so the gated layout
# also stands there under that name. The power recovery of eco2_recover.mk
# keeps no database on the gated layout yet, so it is not part of the chain
# (make eco2-recover runs it).
# Neither stage adds, removes or moves a flip-flop, so the scan chains are
# those of 1.1.1, which the scan check shifts through on the 1.2 netlist.
.PHONY: eco2
eco2: $(ECO2)/11_eco2.odb
	@ln -f $(ECO2)/11_eco2.odb $(ECO2)/9_route.odb
	@cmp -s $(ECO1)/scan_chains.txt $(ECO2)/scan_chains.txt || cp $(ECO1)/scan_chains.txt $(ECO2)/scan_chains.txt
	@$(MAKE) --no-print-directory BUILD=$(ECO2) -o $(ECO2)/9_route.odb final gds

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------

# The moved cells are read from the final DEF against that of 1.1.1, so the
# table is made after make eco2.
$(ECO2)/frozen.toml: eco2 scripts/eco2_frozen.py
	python3 scripts/eco2_frozen.py --cells $(ECO2)/reports/eco2/cells.rpt --gates $(ECO2)/eco2_summary.txt \
	    --start $(ECO1)/final/npml.def --final $(ECO2)/final/npml.def \
	    > $@.new && mv $@.new $@

.PHONY: eco2-frozen
eco2-frozen: $(ECO2)/frozen.toml
	cp $< signoff/npml_eco2_frozen.toml

# ----------------------------------------------------------------------------
# Hand-off views, own checks and views in a top
# ----------------------------------------------------------------------------

# As for 1.1, the layout stands as make eco2 left it, and the workload's
# activity comes from a random two-state start of the netlist's registers.
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) DESIGN=$(ECO2)/design.json -o $(ECO2)/9_route.odb \
            -o $(ECO2)/design.json -o $(ECO2)/src.sum \
            TESTS=$(ECO2_SRC)/tests BENCH_MODEL=$(ECO2_SRC)/model/npml_model.sv BENCH_TB=$(ECO2_SRC)/tb/npml_tb.sv \
            WORKLOAD_SIMULATE=simulate_activity_random

.PHONY: eco2-handoff eco2-checks eco2-check-views
eco2-handoff: eco2 $(ECO2)/frozen.toml
	@$(ECO2_MAKE) handoff

eco2-checks: $(ECO2)/design.json
	@$(ECO2_MAKE) SCAN_NETLIST=$(ECO2)/final/npml.v CHECK_DEF=$(ECO2)/final/npml.def checks

eco2-check-views:
	@$(ECO2_MAKE) check-views

# ----------------------------------------------------------------------------
# Power-up runs and the handshake proof on the 1.2 sources
# ----------------------------------------------------------------------------

# The 1.2 patches change the register bank, one of the two files of the
# handshake, so its proof runs on the 1.2 sources as well.
.PHONY: eco2-powerup eco2-handshake-proof
eco2-powerup: $(ECO2)/design.json
	@$(MAKE) --no-print-directory -o $(ECO2)/design.json -o $(ECO2)/src.sum POWERUP_BUILD=$(ECO2) \
	    check-powerup check-powerup-netlist

eco2-handshake-proof: $(ECO2)/design.json
	@$(MAKE) --no-print-directory -o $(ECO2)/design.json -o $(ECO2)/src.sum HANDSHAKE_RTL=$(ECO2_SRC)/rtl \
	    HANDSHAKE_BUILD=$(ECO2)/formal/handshake check-handshake-proof
