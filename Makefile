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

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The hand-off views, the whole sign-off of the level, then the project's own
# checks on the final netlist and layout, the views timed in a top and the
# mutant proofs. Every step runs, and any failure fails the target.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: layout
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run signoff/npml.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/npml || status=1; \
	$(MAKE) --no-print-directory checks SCAN_NETLIST=$(BUILD)/final/npml.v \
	    CHECK_DEF=$(BUILD)/final/npml.def || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-mutant-proofs check-mutant-91-scan || status=1; \
	exit $$status
