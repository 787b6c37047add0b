# ----------------------------------------------------------------------------
# eco1.mk : release 1.1 reset handshake, as an ECO on the 1.0 layout
# ----------------------------------------------------------------------------

ECO1          ?= build/npml_eco1
ECO1_SRC       = $(ECO1)/src
ECO1_PATCHES   = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES   = design.json $(shell find rtl model tb tests -type f | sort)

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The patches apply to a copy, and the copy's design.json names its files from
# the project's root, as the sign-off reads them.
$(ECO1)/src.sum: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES))

# The copy is made aside and then synchronized file by file, so that a run
# that reads the copy meanwhile never finds a file missing.
$(ECO1)/design.json: $(ECO1)/src.sum
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new $(ECO1_SRC)
	@cp -r --parents $(ECO1_SOURCES) $(ECO1_SRC).new/
	@for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s -d $(ECO1_SRC).new < $$patch || { echo "eco1: $$patch does not apply"; rm -rf $(ECO1_SRC).new; exit 1; }; \
	done
	@rsync -a --delete --checksum $(ECO1_SRC).new/ $(ECO1_SRC)/ && rm -rf $(ECO1_SRC).new
	@python3 -c 'import json, sys; root = sys.argv[1]; \
	design = json.load(open(root + "/design.json")); \
	design["files"] = [root + "/" + name for name in design["files"]]; \
	design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	design["model"] = root + "/" + design["model"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $@

.PHONY: eco1-src
eco1-src: $(ECO1)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

.PHONY: eco1-synth
eco1-synth: $(ECO1)/design.json
	@$(MAKE) --no-print-directory BUILD=$(ECO1) DESIGN=$(ECO1)/design.json synth

# ----------------------------------------------------------------------------
# Functional patch of the 1.0 layout
# ----------------------------------------------------------------------------

# The patch is taken against the netlist of the routed database. The 1.0
# synthesis only tells apart what the layout changed itself (the scan outputs).
# A clean checkout builds the 1.0 layout first, which make layout rebuilds
# byte for byte.
ECO1_PATCH     = $(ECO1)/patch
ECO1_OLD       = $(FINAL)/npml.v
ECO1_OLD_SYNTH = $(BUILD)/synth/npml.v
ECO1_NEW       = $(ECO1)/synth/npml.v
ECO1_VECTORS  ?= 131072
ECO1_CHECK    ?= 131072
ECO1_MINIMUM  ?= 64
ECO1_CPUS     ?= 12-13

$(ECO1_PATCH)/patch.sum: eco1-synth $(ECO1_OLD) $(ECO1_OLD_SYNTH) FORCE
	$(call stamp,$(ECO1_OLD) $(ECO1_OLD_SYNTH) $(ECO1_NEW) scripts/eco_patch.py $(SLOW_LIBS),$(ECO1_VECTORS) $(ECO1_CHECK) $(ECO1_MINIMUM))

$(ECO1_PATCH)/edits.tcl $(ECO1_PATCH)/summary.json &: $(ECO1_PATCH)/patch.sum
	@taskset -c $(ECO1_CPUS) python3 scripts/eco_patch.py --old $(ECO1_OLD) --old-synth $(ECO1_OLD_SYNTH) \
	    --new $(ECO1_NEW) --liberty $(SLOW_LIBS) --vectors $(ECO1_VECTORS) --check-vectors $(ECO1_CHECK) \
	    --minimum-count $(ECO1_MINIMUM) \
	    --output $(ECO1_PATCH) > /dev/null || { tail -30 $(ECO1_PATCH)/patch.log; exit 1; }
	@grep -E '^(added|removed|changed endpoints|check) ' $(ECO1_PATCH)/patch.log

.PHONY: eco1-patch
eco1-patch: $(ECO1_PATCH)/edits.tcl

# ----------------------------------------------------------------------------
# Physical ECO on the routed 1.0 layout
# ----------------------------------------------------------------------------

ECO1_BASE      = $(FINAL)/npml.odb
ECO1_INPUTS    = $(ECO1_PATCH)/edits.tcl $(ECO1_PATCH)/summary.json

# The stage reads the 1.0 database by its path from the ECO's build folder.
ECO1_ENV       = $(LAYOUT_ENV) BUILD_DIR=$(abspath $(ECO1)) ECO1_PATCH=$(abspath $(ECO1_PATCH)) ECO_RELEASE=1.1 ECO_LOCK_STANDING=0 ECO_NEAR_TAPS=0 \
                 ECO1_BASE=$(shell realpath -m -s --relative-to=$(abspath $(ECO1)) $(abspath $(ECO1_BASE)))

$(ECO1)/eco1.sum: $(ECO1_INPUTS) FORCE
	$(call stamp,$(ECO1_BASE) $(ECO1_INPUTS) flow/eco1.tcl flow/eco1_summary.py $(STAGE_COMMON))

# The repair and final stages of flow/flow.mk read 9_route.odb of their build
# folder, so the patched layout also stands there under that name.
$(ECO1)/11_eco1.odb: $(ECO1)/eco1.sum
	$(ECO1_ENV) $(PINNED) $(LAYOUT) flow/eco1.tcl > $(ECO1)/eco1.log 2>&1 || { tail -30 $(ECO1)/eco1.log; exit 1; }
	@ln -f $@ $(ECO1)/9_route.odb

# Timing repair, final views and stream as for 1.0, in the ECO's build folder
.PHONY: eco1
eco1: $(ECO1)/11_eco1.odb
	@$(MAKE) --no-print-directory BUILD=$(ECO1) -o $(ECO1)/9_route.odb final gds

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------

# The sign-off configuration includes the committed table, and its rebuilt
# check compares it with this one.
$(ECO1)/frozen.toml: $(ECO1_PATCH)/summary.json scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $< > $@.new && mv $@.new $@

.PHONY: eco1-frozen
eco1-frozen: $(ECO1)/frozen.toml
	cp $< signoff/npml_eco1_frozen.toml

# ----------------------------------------------------------------------------
# Hand-off views, own checks and views in a top
# ----------------------------------------------------------------------------

# The layout stands as make eco1 left it, so the flow's earlier stages are
# never asked for in the ECO's build folder. The workload's activity comes
# from a random two-state start of the netlist's registers, because in four
# states the loop of the reset handshake through both domains keeps the
# gates' unknowns after power-up, which the RTL's four-state run does not.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) DESIGN=$(ECO1)/design.json -o $(ECO1)/9_route.odb \
            TESTS=$(ECO1_SRC)/tests BENCH_MODEL=$(ECO1_SRC)/model/npml_model.sv BENCH_TB=$(ECO1_SRC)/tb/npml_tb.sv \
            WORKLOAD_SIMULATE=simulate_activity_random

.PHONY: eco1-handoff eco1-checks eco1-check-views
eco1-handoff: eco1 $(ECO1)/frozen.toml
	@$(ECO1_MAKE) handoff

eco1-checks: $(ECO1)/design.json
	@$(ECO1_MAKE) SCAN_NETLIST=$(ECO1)/final/npml.v CHECK_DEF=$(ECO1)/final/npml.def checks

eco1-check-views:
	@$(ECO1_MAKE) check-views

# ----------------------------------------------------------------------------
# Picture of the patch
# ----------------------------------------------------------------------------

.PHONY: eco1-doc-image
eco1-doc-image:
	$(call need_files,$(ECO1)/final/npml.gds $(ECO1)/final/npml.def $(ECO1_PATCH)/edits.tcl,eco1 image)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} scripts/eco1_image.py --gds $(ECO1)/final/npml.gds \
	    --def $(ECO1)/final/npml.def --edits $(ECO1_PATCH)/edits.tcl --image doc/images/npml_eco1_patch.png
