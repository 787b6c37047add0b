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
include scripts/handshake.mk
include scripts/powerup.mk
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

# Both layouts, 1.0 and its 1.1 ECO, with their hand-off views and their
# whole sign-off runs side by side, then the project's own checks on each
# final netlist and layout, the views timed in a top and the proofs. Every
# step runs, and any failure fails the target. SIGNOFF_FLAGS=--release applies
# the release bars to both runs.
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS   = build/signoff/runs

.PHONY: signoff
signoff:
	@status=0; built=0; mkdir -p $(SIGNOFF_RUNS); \
	$(MAKE) --no-print-directory eco1-src || exit 1; \
	$(foreach group,$(SIGNOFF_EARLY),( $(MAKE) --no-print-directory $(SIGNOFF_KEEP) $(SIGNOFF_GROUP_$(group)) \
	    > $(SIGNOFF_RUNS)/$(group).log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(group).status ) & ) \
	if $(MAKE) --no-print-directory layout eco1; then \
	    built=1; \
	    $(MAKE) --no-print-directory handoff || status=1; \
	    $(MAKE) --no-print-directory eco1-handoff || status=1; \
	    signoff run signoff/npml.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/npml \
	        > $(SIGNOFF_RUNS)/npml.log 2>&1 & npml_run=$$!; \
	    signoff run signoff/npml_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/npml_eco1 \
	        > $(SIGNOFF_RUNS)/npml_eco1.log 2>&1 & eco1_run=$$!; \
	    wait $$npml_run || status=1; wait $$eco1_run || status=1; \
	    cat $(SIGNOFF_RUNS)/npml.log $(SIGNOFF_RUNS)/npml_eco1.log; \
	    $(foreach group,$(SIGNOFF_GROUPS),( $(MAKE) --no-print-directory $(SIGNOFF_KEEP) $(SIGNOFF_GROUP_$(group)) \
	        > $(SIGNOFF_RUNS)/$(group).log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(group).status ) & ) \
	    wait; \
	else \
	    echo "FAIL: layout"; status=1; wait; \
	fi; \
	for group in $(SIGNOFF_EARLY) $(SIGNOFF_GROUPS); do \
	    echo "==== $$group"; cat $(SIGNOFF_RUNS)/$$group.log 2>/dev/null; \
	    [ "$$(cat $(SIGNOFF_RUNS)/$$group.status 2>/dev/null)" = 0 ] || { echo "FAIL: $$group"; status=1; }; \
	done; \
	[ $$built = 1 ] || exit 1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory eco1-check-views || status=1; \
	$(MAKE) --no-print-directory check-mutant-proofs check-mutant-91-scan || status=1; \
	$(MAKE) --no-print-directory check-layout-digests || status=1; \
	exit $$status

# The handshake proof needs only the patched sources, and its wait bound at
# half periods 1:3 takes PDR about 85 minutes, so it starts first, on cores
# that the layouts leave free, and runs beside them. The own checks of both
# layouts and the power-up runs follow the sign-off runs side by side on cores
# of their own. The patched sources stand ready by then, and no group may
# rebuild them under another.
SIGNOFF_EARLY         = handshake
SIGNOFF_GROUPS        = checks eco1-checks powerup
SIGNOFF_KEEP          = -o $(ECO1)/design.json -o $(ECO1)/src.sum
SIGNOFF_GROUP_checks      = checks SCAN_NETLIST=$(BUILD)/final/npml.v CHECK_DEF=$(BUILD)/final/npml.def CHECK_CPUS=8-11
SIGNOFF_GROUP_eco1-checks = eco1-checks CHECK_CPUS=0-3
SIGNOFF_GROUP_powerup     = check-powerup check-powerup-netlist POWERUP_CPUS=4-7
SIGNOFF_GROUP_handshake   = -j3 check-handshake-proof HANDSHAKE_CPUS=9-11

# ----------------------------------------------------------------------------
# Layout digests
# ----------------------------------------------------------------------------

# The final DEF and GDS of both layouts against those of the last release.
# A GDS is compared with its dates cleared, since every write stamps them.
LAYOUT_DIGESTS ?= runs/layout_digests.txt
ECO1_FINAL      = build/npml_eco1/final

.PHONY: check-layout-digests
check-layout-digests:
	@mkdir -p build/signoff
	@python3 scripts/layout_digest.py --record $(LAYOUT_DIGESTS) \
	    --file npml.def=$(FINAL)/npml.def --file npml.gds=$(FINAL)/npml.gds \
	    --file npml_eco1.def=$(ECO1_FINAL)/npml.def --file npml_eco1.gds=$(ECO1_FINAL)/npml.gds \
	    > build/signoff/layout_digests.log; \
	status=$$?; cat build/signoff/layout_digests.log; exit $$status
