# ----------------------------------------------------------------------------
# Makefile : build targets of the npml macro
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Kit and flow locations
# ----------------------------------------------------------------------------

# Both are read from the environment. Without them the kit paths come out
# empty and a later step fails on a path that hides the cause.
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: point it to the flow folder that holds platforms/asap7)
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7),)
$(error FLOW_HOME is $(FLOW_HOME), which has no platforms/asap7)
endif
ifeq ($(strip $(PDK_ROOT)),)
$(error PDK_ROOT is not set: point it to the folder that holds the asap7 kit)
endif
ifeq ($(wildcard $(PDK_ROOT)/asap7),)
$(error PDK_ROOT is $(PDK_ROOT), which has no asap7)
endif

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include scripts/checks.mk
include scripts/formal.mk
include flow/views.mk
include scripts/integration.mk
include scripts/timing.mk
include eco/eco1.mk
include eco/eco3.mk
include eco/eco2_layout.mk
include eco/eco2_recover.mk
include eco/eco2.mk
include scripts/eco2_formal.mk
include scripts/handshake.mk
include scripts/powerup.mk
include scripts/sat_clip.mk
include scripts/power_activity.mk
include scripts/power_modes.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The three layouts, 1.0, its 1.1 ECO and the 1.2 ECO on that, with their
# hand-off views and their whole sign-off runs, then the project's own checks
# on each final netlist and layout, the views timed in a top and the proofs.
# Every step runs, and any failure fails the target. SIGNOFF_FLAGS=--release
# applies the release bars to every run.
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS   = build/signoff/runs

# The handshake proofs have CPUs 9 to 14 to themselves, and everything else
# runs on CPUs 0 to 8: the wait run at 1:3 takes PDR 50 to 85 minutes, and
# its time depends on the load of its cores.
SIGNOFF_CPUS  ?= 0-8
SIGNOFF_PIN    = taskset -c $(SIGNOFF_CPUS)

.PHONY: signoff
signoff:
	@status=0; built=0; mkdir -p $(SIGNOFF_RUNS); \
	$(MAKE) --no-print-directory eco1-src eco2-src || exit 1; \
	$(foreach group,$(SIGNOFF_EARLY),( $(MAKE) --no-print-directory $(SIGNOFF_KEEP) $(SIGNOFF_GROUP_$(group)) \
	    > $(SIGNOFF_RUNS)/$(group).log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(group).status ) & ) \
	if $(MAKE) --no-print-directory $(SIGNOFF_KEEP) layout eco1; then \
	    built=1; \
	    ( $(MAKE) --no-print-directory $(SIGNOFF_KEEP) eco2 $(ECO2)/frozen.toml $(SIGNOFF_LAYOUT_CPUS) \
	        > $(SIGNOFF_RUNS)/eco2-layout.log 2>&1; echo $$? > $(SIGNOFF_RUNS)/eco2-layout.status ) & eco2_layout=$$!; \
	    $(MAKE) --no-print-directory handoff || status=1; \
	    $(MAKE) --no-print-directory $(SIGNOFF_KEEP) eco1-handoff || status=1; \
	    $(SIGNOFF_PIN) signoff run signoff/npml.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/npml \
	        > $(SIGNOFF_RUNS)/npml.log 2>&1 & npml_run=$$!; \
	    $(SIGNOFF_PIN) signoff run signoff/npml_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/npml_eco1 \
	        > $(SIGNOFF_RUNS)/npml_eco1.log 2>&1 & eco1_run=$$!; \
	    wait $$npml_run || status=1; wait $$eco1_run || status=1; wait $$eco2_layout; \
	    cat $(SIGNOFF_RUNS)/eco2-layout.log; \
	    if [ "$$(cat $(SIGNOFF_RUNS)/eco2-layout.status)" = 0 ]; then \
	        ( $(SIGNOFF_PIN) signoff run signoff/npml_eco2.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) \
	            --out build/signoff/npml_eco2 > $(SIGNOFF_RUNS)/npml_eco2.log 2>&1; \
	          echo $$? > $(SIGNOFF_RUNS)/npml_eco2.status ) & eco2_run=$$!; \
	    else \
	        echo "FAIL: 1.2 layout"; echo 1 > $(SIGNOFF_RUNS)/npml_eco2.status; eco2_run=; \
	    fi; \
	    $(foreach group,$(SIGNOFF_GROUPS),( $(MAKE) --no-print-directory $(SIGNOFF_KEEP) $(SIGNOFF_GROUP_$(group)) \
	        > $(SIGNOFF_RUNS)/$(group).log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(group).status ) & ) \
	    [ -z "$$eco2_run" ] || wait $$eco2_run; \
	    [ "$$(cat $(SIGNOFF_RUNS)/npml_eco2.status)" = 0 ] || status=1; \
	    cat $(SIGNOFF_RUNS)/npml.log $(SIGNOFF_RUNS)/npml_eco1.log $(SIGNOFF_RUNS)/npml_eco2.log 2>/dev/null; \
	    $(foreach group,$(SIGNOFF_LATE),( $(MAKE) --no-print-directory $(SIGNOFF_KEEP) $(SIGNOFF_GROUP_$(group)) \
	        > $(SIGNOFF_RUNS)/$(group).log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(group).status ) & ) \
	    wait; \
	else \
	    echo "FAIL: layout"; status=1; wait; \
	fi; \
	for group in $(SIGNOFF_EARLY) $(SIGNOFF_GROUPS) $(SIGNOFF_LATE); do \
	    echo "==== $$group"; cat $(SIGNOFF_RUNS)/$$group.log 2>/dev/null; \
	    [ "$$(cat $(SIGNOFF_RUNS)/$$group.status 2>/dev/null)" = 0 ] || { echo "FAIL: $$group"; status=1; }; \
	done; \
	[ $$built = 1 ] || exit 1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_KEEP) eco1-check-views || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_KEEP) eco2-check-views || status=1; \
	$(MAKE) --no-print-directory check-mutant-proofs check-mutant-91-scan || status=1; \
	$(MAKE) --no-print-directory check-layout-digests || status=1; \
	$(MAKE) --no-print-directory signoff-eco3 SIGNOFF_ECO3_EARLY= || status=1; \
	exit $$status

# Both handshake proofs need only the patched sources, and the wait bound at
# half periods 1:3 takes PDR 50 to 85 minutes, so they start first, on cores
# of their own. The 1.2 layout is made beside the hand-off views and sign-off
# runs of the other two, and its sign-off run follows theirs. Its hand-off
# views, the own checks of the layouts, the power-up runs, the module proofs
# of 1.2 against 1.1.1 and the activity of each mode of 1.2 run on CPUs 0 to
# 8 beside it, and the power of each mode follows it, since it reads its TT
# parasitics. The patched sources stand ready by then, and no group may
# rebuild them under another.
SIGNOFF_EARLY         = handshake handshake-eco2
SIGNOFF_GROUPS        = eco2-handoff checks eco1-checks eco2-checks powerup eco2-formal eco2-activity
SIGNOFF_LATE          = eco2-power
SIGNOFF_KEEP          = -o $(ECO1)/design.json -o $(ECO1)/src.sum -o $(ECO2)/design.json -o $(ECO2)/src.sum
SIGNOFF_LAYOUT_CPUS   = ECO2_CPUS=0-7 RECOVER_CPUS=0-7
SIGNOFF_GROUP_eco2-handoff  = eco2-handoff
SIGNOFF_GROUP_checks        = checks SCAN_NETLIST=$(BUILD)/final/npml.v CHECK_DEF=$(BUILD)/final/npml.def CHECK_CPUS=0-2
SIGNOFF_GROUP_eco1-checks   = eco1-checks CHECK_CPUS=3-5
SIGNOFF_GROUP_eco2-checks   = eco2-checks CHECK_CPUS=6-8
SIGNOFF_GROUP_powerup       = check-powerup check-powerup-netlist eco2-powerup POWERUP_CPUS=0-8 POWERUP_JOBS=3
SIGNOFF_GROUP_handshake     = -j3 check-handshake-proof HANDSHAKE_CPUS=9-11
SIGNOFF_GROUP_handshake-eco2 = -j3 eco2-handshake-proof HANDSHAKE_CPUS=12-14
SIGNOFF_GROUP_eco2-formal   = -j3 check-eco2-formal ECO2_FORMAL_CPUS=0-8
SIGNOFF_GROUP_eco2-activity = -j2 power-activity POWER_BUILD=$(ECO2) POWER_CPUS=0-8
SIGNOFF_GROUP_eco2-power    = -j2 power-modes check-power-targets POWER_BUILD=$(ECO2) \
                              POWER_SPEF=build/signoff/npml_eco2/parasitics/TT.spef POWER_CPUS=0-8

# ----------------------------------------------------------------------------
# Sign-off of release 1.1.2
# ----------------------------------------------------------------------------

# Release 1.1.2 with the layouts that it stands on, its hand-off views, its
# whole sign-off run, its own checks, the power-up runs and the saturation
# bench on its sources and netlist, and its views in a top. Its handshake
# proof runs first on CPUs 9 to 11, unless make signoff has run that of
# 1.1.1, whose files the 1.1.2 patch leaves untouched. The sign-off run has
# CPUs 0 to 8, and the own checks CPUs 12 to 14.
SIGNOFF_ECO3_EARLY   ?= handshake-eco3
SIGNOFF_ECO3_GROUPS   = eco3-checks eco3-powerup eco3-sat-clip
SIGNOFF_ECO3_KEEP     = -o $(ECO1)/design.json -o $(ECO1)/src.sum -o $(ECO3)/design.json -o $(ECO3)/src.sum
SIGNOFF_GROUP_handshake-eco3 = -j3 eco3-handshake-proof HANDSHAKE_CPUS=9-11
SIGNOFF_GROUP_eco3-checks   = eco3-checks CHECK_CPUS=12-13
SIGNOFF_GROUP_eco3-powerup  = eco3-powerup POWERUP_CPUS=12-14 POWERUP_JOBS=2
SIGNOFF_GROUP_eco3-sat-clip = eco3-sat-clip eco3-sat-clip-netlist eco3-sat-clip-fault CHECK_CPUS=14

.PHONY: signoff-eco3
signoff-eco3:
	@status=0; mkdir -p $(SIGNOFF_RUNS); \
	$(MAKE) --no-print-directory eco1-src eco3-src || exit 1; \
	$(foreach group,$(SIGNOFF_ECO3_EARLY),( $(MAKE) --no-print-directory $(SIGNOFF_ECO3_KEEP) $(SIGNOFF_GROUP_$(group)) \
	    > $(SIGNOFF_RUNS)/$(group).log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(group).status ) & ) \
	if $(MAKE) --no-print-directory $(SIGNOFF_ECO3_KEEP) layout eco1 eco3 $(ECO3)/frozen.toml; then \
	    $(MAKE) --no-print-directory $(SIGNOFF_ECO3_KEEP) eco3-handoff || status=1; \
	    $(SIGNOFF_PIN) signoff run signoff/npml_eco3.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/npml_eco3 \
	        > $(SIGNOFF_RUNS)/npml_eco3.log 2>&1 & eco3_run=$$!; \
	    $(foreach group,$(SIGNOFF_ECO3_GROUPS),( $(MAKE) --no-print-directory $(SIGNOFF_ECO3_KEEP) $(SIGNOFF_GROUP_$(group)) \
	        > $(SIGNOFF_RUNS)/$(group).log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(group).status ) & ) \
	    wait $$eco3_run || status=1; \
	    cat $(SIGNOFF_RUNS)/npml_eco3.log; \
	    wait; \
	    for group in $(SIGNOFF_ECO3_EARLY) $(SIGNOFF_ECO3_GROUPS); do \
	        echo "==== $$group"; cat $(SIGNOFF_RUNS)/$$group.log 2>/dev/null; \
	        [ "$$(cat $(SIGNOFF_RUNS)/$$group.status 2>/dev/null)" = 0 ] || { echo "FAIL: $$group"; status=1; }; \
	    done; \
	    $(MAKE) --no-print-directory $(SIGNOFF_ECO3_KEEP) eco3-check-views || status=1; \
	    $(MAKE) --no-print-directory check-layout-digests-eco3 || status=1; \
	else \
	    echo "FAIL: 1.1.2 layout"; status=1; wait; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout digests
# ----------------------------------------------------------------------------

# The final DEF and GDS of every layout against the record. A GDS is
# compared with its dates cleared, since every write stamps them.
LAYOUT_DIGESTS ?= runs/layout_digests.txt
ECO1_FINAL      = build/npml_eco1/final
ECO2_FINAL      = build/npml_eco2/final
ECO3_FINAL      = build/npml_eco3/final

.PHONY: check-layout-digests
check-layout-digests:
	@mkdir -p build/signoff
	@python3 scripts/layout_digest.py --record $(LAYOUT_DIGESTS) \
	    --file npml.def=$(FINAL)/npml.def --file npml.gds=$(FINAL)/npml.gds \
	    --file npml_eco1.def=$(ECO1_FINAL)/npml.def --file npml_eco1.gds=$(ECO1_FINAL)/npml.gds \
	    --file npml_eco2.def=$(ECO2_FINAL)/npml.def --file npml_eco2.gds=$(ECO2_FINAL)/npml.gds \
	    --file npml_eco3.def=$(ECO3_FINAL)/npml.def --file npml_eco3.gds=$(ECO3_FINAL)/npml.gds \
	    > build/signoff/layout_digests.log; \
	status=$$?; cat build/signoff/layout_digests.log; exit $$status

# Release 1.1.2 and the two layouts that it stands on
.PHONY: check-layout-digests-eco3
check-layout-digests-eco3:
	@mkdir -p build/signoff
	@python3 scripts/layout_digest.py --record $(LAYOUT_DIGESTS) \
	    --file npml.def=$(FINAL)/npml.def --file npml.gds=$(FINAL)/npml.gds \
	    --file npml_eco1.def=$(ECO1_FINAL)/npml.def --file npml_eco1.gds=$(ECO1_FINAL)/npml.gds \
	    --file npml_eco3.def=$(ECO3_FINAL)/npml.def --file npml_eco3.gds=$(ECO3_FINAL)/npml.gds \
	    --skip npml_eco2.def --skip npml_eco2.gds > build/signoff/layout_digests_eco3.log; \
	status=$$?; cat build/signoff/layout_digests_eco3.log; exit $$status
