# ----------------------------------------------------------------------------
# timing.mk : worst paths and clock latency of the final layout
# ----------------------------------------------------------------------------

TIMING_DEF     ?= $(BUILD)/final/npml.def
TIMING_SPEF    ?= $(HANDOFF)/npml.spef
TIMING_OUT     ?= $(BUILD)/reports/timing
TIMING_THREADS ?= 4
TIMING_CPUS    ?= 8-11

# The record is read by the same timer as the sign-off, on the hand-off SPEF,
# because the layout tool's timer and extraction were both seen to differ.
TIMER          ?= openroad -no_splash -exit

# One session for each mode and corner: $(call timing_session,MODE,CORNER)
define timing_session
	FLOW_DIR=$(CURDIR)/flow DEF=$(abspath $(TIMING_DEF)) SPEF=$(abspath $(TIMING_SPEF)) SDC_FILE=$(abspath $(SDC)) \
	NPML_MODE=$(1) TIMING_CORNER=$(2) THREADS=$(TIMING_THREADS) REPORT=$(abspath $(TIMING_OUT))/$(1)_$(2).txt \
	taskset -c $(TIMING_CPUS) $(TIMER) scripts/report_timing.tcl > $(TIMING_OUT)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(TIMING_OUT)/$(1)_$(2).log; echo "timing-record: session $(1) $(2) failed"; exit 1; }

endef

TIMING_SESSIONS = func_SS shift_SS func_FF shift_FF

# Setup at SS, hold at SS and FF, clock latency at both, and the endpoints
# that each exception covers in each mode. The layout and its SPEF are read
# and never built, and a SPEF older than the DEF is refused.
.PHONY: timing-record
timing-record:
	@test -s $(TIMING_DEF) || { echo "timing-record: missing $(TIMING_DEF)"; exit 1; }
	@test -s $(TIMING_SPEF) || { echo "timing-record: missing $(TIMING_SPEF), made by make handoff"; exit 1; }
	@test $(TIMING_SPEF) -nt $(TIMING_DEF) || { echo "timing-record: $(TIMING_SPEF) is older than $(TIMING_DEF)"; exit 1; }
	@rm -rf $(TIMING_OUT) && mkdir -p $(TIMING_OUT)
	$(foreach session,$(TIMING_SESSIONS),$(call timing_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))
	@{ echo "Layout      $(abspath $(TIMING_DEF))"; echo "Parasitics  $(abspath $(TIMING_SPEF))"; \
	   echo "Constraints $(abspath $(SDC))"; echo "Timer       $(firstword $(TIMER)) $$($(firstword $(TIMER)) -version 2>&1 | head -1)"; \
	   echo "Commit      $$(git rev-parse --short HEAD)"; \
	   for session in $(TIMING_SESSIONS); do echo; cat $(TIMING_OUT)/$$session.txt; done; } \
	    > $(TIMING_OUT)/record.txt
	@cat $(TIMING_OUT)/record.txt
