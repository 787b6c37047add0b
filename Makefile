# ----------------------------------------------------------------------------
# Makefile : build targets of the npml macro
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := place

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
signoff: layout eco1
	@status=0; mkdir -p $(SIGNOFF_RUNS); \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory eco1-handoff || status=1; \
	signoff run signoff/npml.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/npml \
	    > $(SIGNOFF_RUNS)/npml.log 2>&1 & npml_run=$$!; \
	signoff run signoff/npml_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/npml_eco1 \
	    > $(SIGNOFF_RUNS)/npml_eco1.log 2>&1 & eco1_run=$$!; \
	wait $$npml_run || status=1; wait $$eco1_run || status=1; \
	cat $(SIGNOFF_RUNS)/npml.log $(SIGNOFF_RUNS)/npml_eco1.log; \
	$(MAKE) --no-print-directory checks SCAN_NETLIST=$(BUILD)/final/npml.v \
	    CHECK_DEF=$(BUILD)/final/npml.def || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory eco1-check-views || status=1; \
	$(MAKE) --no-print-directory check-mutant-proofs check-mutant-91-scan || status=1; \
	$(MAKE) --no-print-directory check-handshake-proof || status=1; \
	exit $$status
