# ----------------------------------------------------------------------------
# Makefile : build targets of the npml macro
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
