# ----------------------------------------------------------------------------
# eco3.mk : release 1.1.2 delta width, as an ECO on 1.1.1
# ----------------------------------------------------------------------------

ECO3          ?= build/npml_eco3
ECO3_SRC       = $(ECO3)/src
ECO3_PATCHES   = $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco3/*.patch))
ECO3_SOURCES   = design.json $(shell find rtl model tb tests -type f | sort)

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The 1.1.2 patches apply after those of 1.1, to a copy whose design.json
# names its files from the project's root, as the sign-off reads them.
$(ECO3)/src.sum: FORCE
	$(call stamp,$(ECO3_SOURCES) $(ECO3_PATCHES))

# The copy is made aside and then synchronized file by file, so that a run
# that reads the copy meanwhile never finds a file missing.
$(ECO3)/design.json: $(ECO3)/src.sum
	@rm -rf $(ECO3_SRC).new && mkdir -p $(ECO3_SRC).new $(ECO3_SRC)
	@cp -r --parents $(ECO3_SOURCES) $(ECO3_SRC).new/
	@for patch in $(ECO3_PATCHES); do \
	    patch -p1 -s -d $(ECO3_SRC).new < $$patch || { echo "eco3: $$patch does not apply"; rm -rf $(ECO3_SRC).new; exit 1; }; \
	done
	@rsync -a --delete --checksum $(ECO3_SRC).new/ $(ECO3_SRC)/ && rm -rf $(ECO3_SRC).new
	@python3 -c 'import json, sys; root = sys.argv[1]; \
	design = json.load(open(root + "/design.json")); \
	design["files"] = [root + "/" + name for name in design["files"]]; \
	design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	design["model"] = root + "/" + design["model"]; \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO3_SRC) $@

.PHONY: eco3-src
eco3-src: $(ECO3)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

.PHONY: eco3-synth
eco3-synth: $(ECO3)/design.json
	@$(MAKE) --no-print-directory BUILD=$(ECO3) DESIGN=$(ECO3)/design.json synth

# ----------------------------------------------------------------------------
# Functional patch of the 1.1.1 layout
# ----------------------------------------------------------------------------

# The patch is taken against the netlist of the routed 1.1.1 database, with
# the 1.1.1 synthesis to tell apart what the layouts changed themselves.
ECO3_PATCH     = $(ECO3)/patch
ECO3_OLD       = $(ECO1)/final/npml.v
ECO3_OLD_SYNTH = $(ECO1)/synth/npml.v
ECO3_NEW       = $(ECO3)/synth/npml.v
ECO3_VECTORS  ?= 131072
ECO3_CHECK    ?= 131072
ECO3_MINIMUM  ?= 64
ECO3_CPUS     ?= 8

$(ECO3_PATCH)/patch.sum: eco3-synth $(ECO3_OLD) $(ECO3_OLD_SYNTH) FORCE
	$(call stamp,$(ECO3_OLD) $(ECO3_OLD_SYNTH) $(ECO3_NEW) scripts/eco_patch.py $(SLOW_LIBS),$(ECO3_VECTORS) $(ECO3_CHECK) $(ECO3_MINIMUM) eco3 new-register-loads)

$(ECO3_PATCH)/edits.tcl $(ECO3_PATCH)/summary.json &: $(ECO3_PATCH)/patch.sum
	@taskset -c $(ECO3_CPUS) python3 scripts/eco_patch.py --old $(ECO3_OLD) --old-synth $(ECO3_OLD_SYNTH) \
	    --new $(ECO3_NEW) --liberty $(SLOW_LIBS) --vectors $(ECO3_VECTORS) --check-vectors $(ECO3_CHECK) \
	    --minimum-count $(ECO3_MINIMUM) --prefix eco3 --new-register-loads \
	    --output $(ECO3_PATCH) > /dev/null || { tail -30 $(ECO3_PATCH)/patch.log; exit 1; }
	@grep -E '^(added|removed|changed endpoints|check) ' $(ECO3_PATCH)/patch.log

.PHONY: eco3-patch
eco3-patch: $(ECO3_PATCH)/edits.tcl

# ----------------------------------------------------------------------------
# Physical ECO on the routed 1.1.1 layout
# ----------------------------------------------------------------------------

# The patch stage of 1.1 places and routes any patch of the same tool, so
# 1.1.2 runs it on the 1.1.1 database, which it reads and never writes.
ECO3_BASE      = $(ECO1)/final/npml.odb
ECO3_INPUTS    = $(ECO3_PATCH)/edits.tcl $(ECO3_PATCH)/summary.json
ECO3_ENV       = $(LAYOUT_ENV) BUILD_DIR=$(abspath $(ECO3)) ECO1_PATCH=$(abspath $(ECO3_PATCH)) ECO_RELEASE=1.1.2 ECO_LOCK_STANDING=1 ECO_NEAR_TAPS=1 \
                 ECO1_BASE=$(shell realpath -m -s --relative-to=$(abspath $(ECO3)) $(abspath $(ECO3_BASE)))

$(ECO3)/eco3.sum: $(ECO3_INPUTS) FORCE
	$(call stamp,$(ECO3_BASE) $(ECO3_INPUTS) flow/eco1.tcl flow/eco1_summary.py $(STAGE_COMMON))

$(ECO3)/11_eco1.odb: $(ECO3)/eco3.sum
	$(ECO3_ENV) $(PINNED) $(LAYOUT) flow/eco1.tcl > $(ECO3)/eco3.log 2>&1 || { tail -30 $(ECO3)/eco3.log; exit 1; }

# The sign-off's worst paths of 1.1.1 lie at 28.8 to 33.5 ps of setup slack
# in the flow's own timing, so the swaps aim at 35 ps. The repair and final
# stages of flow/flow.mk read 9_route.odb of their build folder, so the
# swapped layout also stands there under that name.
ECO3_SETUP_TARGET ?= 35

$(ECO3)/eco3_vt.sum: $(ECO3)/11_eco1.odb FORCE
	$(call stamp,$(ECO3)/11_eco1.odb flow/eco3_vt.tcl $(STAGE_COMMON),$(ECO3_SETUP_TARGET))

$(ECO3)/12_eco3_vt.odb: $(ECO3)/eco3_vt.sum
	$(LAYOUT_ENV) BUILD_DIR=$(abspath $(ECO3)) ECO3_SETUP_TARGET=$(ECO3_SETUP_TARGET) $(PINNED) $(LAYOUT) \
	    flow/eco3_vt.tcl > $(ECO3)/eco3_vt.log 2>&1 || { tail -30 $(ECO3)/eco3_vt.log; exit 1; }
	@ln -f $@ $(ECO3)/9_route.odb

# Timing repair, final views and stream as for 1.0, in the ECO's build folder
.PHONY: eco3
eco3: $(ECO3)/12_eco3_vt.odb
	@$(MAKE) --no-print-directory BUILD=$(ECO3) -o $(ECO3)/9_route.odb final gds

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------

# The sign-off configuration includes the committed table, and its rebuilt
# check compares it with this one.
$(ECO3)/frozen.toml: $(ECO3_PATCH)/summary.json $(ECO3)/12_eco3_vt.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $< --release 1.1.2 --base 1.1.1 --name npml_eco3 \
	    --start $(ECO1)/final/npml.def --swaps $(ECO3)/reports/eco3_vt/eco3_vt.rpt \
	    --reason "the 1.1.2 patch deletes the old gates of the saturation event that its new cone leaves without loads" > $@.new && mv $@.new $@

.PHONY: eco3-frozen
eco3-frozen: $(ECO3)/frozen.toml
	cp $< signoff/npml_eco3_frozen.toml

# ----------------------------------------------------------------------------
# Hand-off views, own checks and views in a top
# ----------------------------------------------------------------------------

# As for 1.1, the layout stands as make eco3 left it, and the workload's
# activity comes from a random two-state start of the netlist's registers.
ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3) DESIGN=$(ECO3)/design.json -o $(ECO3)/9_route.odb \
            -o $(ECO3)/design.json -o $(ECO3)/src.sum \
            TESTS=$(ECO3_SRC)/tests BENCH_MODEL=$(ECO3_SRC)/model/npml_model.sv BENCH_TB=$(ECO3_SRC)/tb/npml_tb.sv \
            WORKLOAD_SIMULATE=simulate_activity_random

.PHONY: eco3-handoff eco3-checks eco3-check-views
eco3-handoff: eco3 $(ECO3)/frozen.toml
	@$(ECO3_MAKE) handoff

eco3-checks: $(ECO3)/design.json
	@$(ECO3_MAKE) SCAN_NETLIST=$(ECO3)/final/npml.v CHECK_DEF=$(ECO3)/final/npml.def checks

eco3-check-views:
	@$(ECO3_MAKE) check-views

# ----------------------------------------------------------------------------
# Saturation flag at the field limits, power-up runs
# ----------------------------------------------------------------------------

# The saturation bench passes on the 1.1.2 sources and final netlist, and
# must fail on those of 1.1.1, whose merge clipped a sum of +2^20 to
# 2^20 - 1.
ECO1_MAKE_SOURCES = $(MAKE) --no-print-directory BUILD=$(ECO1) DESIGN=$(ECO1)/design.json -o $(ECO1)/design.json \
                    -o $(ECO1)/src.sum -o $(ECO1)/9_route.odb TESTS=$(ECO1_SRC)/tests \
                    BENCH_MODEL=$(ECO1_SRC)/model/npml_model.sv

SAT_CLIP_FAULT_CHECKS ?= check-sat-clip check-sat-clip-netlist

.PHONY: eco3-sat-clip eco3-sat-clip-netlist eco3-sat-clip-fault eco3-powerup
eco3-sat-clip: $(ECO3)/design.json
	@$(ECO3_MAKE) check-sat-clip

eco3-sat-clip-netlist: $(ECO3)/design.json
	@$(ECO3_MAKE) check-sat-clip-netlist

eco3-sat-clip-fault: $(ECO1)/design.json
	@status=0; \
	for check in $(SAT_CLIP_FAULT_CHECKS); do \
	    log=$(ECO3)/sat_clip_fault_$$check.log; \
	    if $(ECO1_MAKE_SOURCES) $$check > $$log 2>&1; then \
	        echo "FAIL: sat clip fault, $$check passes on 1.1.1"; status=1; \
	    elif grep -q '^sat_clip: FAIL ' $$log && ! grep -q 'missing' $$log; then \
	        echo "sat clip fault: $$check on 1.1.1 fails $$(grep -c '^sat_clip: FAIL ' $$log) cases"; \
	    else \
	        tail -5 $$log; echo "FAIL: sat clip fault, $$check did not run to its verdict"; status=1; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS: sat clip fault, the bench fails on 1.1.1 ($(SAT_CLIP_FAULT_CHECKS))"; exit $$status

eco3-powerup: $(ECO3)/design.json
	@$(MAKE) --no-print-directory -o $(ECO3)/design.json -o $(ECO3)/src.sum POWERUP_BUILD=$(ECO3) \
	    check-powerup check-powerup-netlist

# ----------------------------------------------------------------------------
# Handshake proof on the 1.1.2 sources
# ----------------------------------------------------------------------------

# The patch leaves the handshake's files untouched, so this proof is that of
# 1.1.1 on the same files.
.PHONY: eco3-handshake-proof
eco3-handshake-proof: $(ECO3)/design.json
	@$(MAKE) --no-print-directory -o $(ECO3)/design.json -o $(ECO3)/src.sum HANDSHAKE_RTL=$(ECO3_SRC)/rtl \
	    HANDSHAKE_BUILD=$(ECO3)/formal/handshake check-handshake-proof

# ----------------------------------------------------------------------------
# Picture of the patch
# ----------------------------------------------------------------------------

.PHONY: eco3-doc-image
eco3-doc-image:
	$(call need_files,$(ECO3)/final/npml.gds $(ECO3)/final/npml.def $(ECO3_PATCH)/edits.tcl,eco3 image)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} scripts/eco1_image.py --gds $(ECO3)/final/npml.gds \
	    --def $(ECO3)/final/npml.def --edits $(ECO3_PATCH)/edits.tcl --image doc/images/npml_eco3_patch.png
