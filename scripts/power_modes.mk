# ----------------------------------------------------------------------------
# power_modes.mk : power of each operating mode of a final layout
# ----------------------------------------------------------------------------

POWER_BUILD          ?= build/npml_eco1
POWER_OUT            ?= $(POWER_BUILD)/power_modes
POWER_SPEF           ?=
POWER_LIMITS         ?= signoff/npml.limits.toml
POWER_MODES          ?= adapting tracking idle stopped
POWER_IDLE_MODES     ?= idle
POWER_LEAKAGE_MODES  ?= stopped
POWER_IDLE_CLOCKED   ?= tests/cases/idle_clocked.txt
POWER_CPUS           ?= 6-7
POWER_THREADS        ?= 1

# The design instance is that of the bench of the modes. Adapting is a window
# of the sign-off bench's workload run, and the whole run (workload) gives
# the figure to hold against the sign-off's own.
POWER_SCOPE          ?= power_modes_tb/dut
POWER_SCOPE_adapting ?= $(POWER_BENCH_TOP)/dut
POWER_SCOPE_workload ?= $(POWER_BENCH_TOP)/dut

# ----------------------------------------------------------------------------
# One mode
# ----------------------------------------------------------------------------

# The SPEF is the sign-off's TT extraction of the same layout, and is never
# made here. The database is read where it stands and is no prerequisite, so
# that no rule of the layout is ever asked for. The stamp holds the content
# of both, and of the lists and settings, so that a figure made from other
# inputs is made again.
POWER_INPUTS = $(POWER_BUILD)/final/npml.odb $(POWER_SPEF) $(POWER_LIMITS) $(POWER_IDLE_CLOCKED)

$(POWER_OUT)/inputs.sum: FORCE
	$(call stamp,$(wildcard $(POWER_INPUTS)),$(POWER_INPUTS) $(POWER_IDLE_MODES) $(POWER_LEAKAGE_MODES) $(POWER_SCOPE))

# A mode with a window file must have an activity file of exactly that window
$(POWER_OUT)/%.json: $(POWER_OUT)/%.saif $(POWER_OUT)/inputs.sum scripts/power_modes.tcl scripts/power_modes.py \
                     flow/settings.tcl $(SDC)
	@test -n "$(POWER_SPEF)" && test -s "$(POWER_SPEF)" || \
	    { echo "power_modes: no parasitics '$(POWER_SPEF)', POWER_SPEF names the sign-off's TT SPEF"; \
	      echo "FAIL: power of mode $*"; exit 1; }
	@test -s $(POWER_BUILD)/final/npml.odb || \
	    { echo "power_modes: missing $(POWER_BUILD)/final/npml.odb"; echo "FAIL: power of mode $*"; exit 1; }
	@rm -rf $(POWER_OUT)/$*.raw $@ $(POWER_OUT)/$*.rpt
	@FLOW_DIR=$(CURDIR)/flow THREADS=$(POWER_THREADS) SDC_FILE=$(abspath $(SDC)) \
	POWER_DB=$(abspath $(POWER_BUILD)/final/npml.odb) POWER_SPEF=$(abspath $(POWER_SPEF)) \
	POWER_SAIF=$(abspath $<) POWER_SCOPE=$(or $(POWER_SCOPE_$*),$(POWER_SCOPE)) POWER_RAW=$(abspath $(POWER_OUT)/$*.raw) \
	taskset -c $(POWER_CPUS) $(LAYOUT) scripts/power_modes.tcl > $(POWER_OUT)/$*.power.log 2>&1 || \
	    { grep -E '^Error|^power_modes' $(POWER_OUT)/$*.power.log | tail -5; \
	      echo "FAIL: power of mode $*, log in $(POWER_OUT)/$*.power.log"; exit 1; }
	@window=""; \
	if [ -s $(POWER_OUT)/$*.figures ]; then \
	    read name start end seconds < $(POWER_OUT)/$*.figures; \
	    window=$$(awk "BEGIN { printf \"%.3f\", $$end - $$start }"); \
	elif [ "$*" != workload ]; then \
	    echo "power_modes: no window of mode $* in $(POWER_OUT)/$*.figures"; echo "FAIL: power of mode $*"; exit 1; \
	fi; \
	taskset -c $(POWER_CPUS) python3 scripts/power_modes.py --raw $(POWER_OUT)/$*.raw --mode $* --limits $(POWER_LIMITS) \
	    --idle-modes "$(POWER_IDLE_MODES)" --idle-clocked $(POWER_IDLE_CLOCKED) \
	    --leakage-modes "$(POWER_LEAKAGE_MODES)" $${window:+--window-ns $$window} --output $(POWER_OUT)/$* > /dev/null; \
	status=$$?; \
	grep -E '^(Totals|  measured|  assumed|FAIL|PASS)' $(POWER_OUT)/$*.rpt 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "report in $(POWER_OUT)/$*.rpt"; test -s $@ || exit 1; fi

# ----------------------------------------------------------------------------
# All modes
# ----------------------------------------------------------------------------

# A mode whose checks failed keeps its figures, with the failures in its json
# and its report. The summary then lists them, and power-modes fails on every
# call while they stand.
$(POWER_OUT)/summary.txt: $(foreach mode,$(POWER_MODES),$(POWER_OUT)/$(mode).json) scripts/power_modes.py
	@taskset -c $(POWER_CPUS) python3 scripts/power_modes.py summary --output $@.new --leakage-modes "$(POWER_IDLE_MODES) $(POWER_LEAKAGE_MODES)" \
	    $(foreach mode,$(POWER_MODES),$(POWER_OUT)/$(mode).json) > /dev/null; \
	test -s $@.new || { echo "FAIL: power modes, no summary"; exit 1; }
	@mv $@.new $@

.PHONY: power-modes power-workload
power-modes: $(POWER_OUT)/summary.txt
	@cat $<
	@! grep -q '^FAIL' $< || { echo "FAIL: power modes"; exit 1; }

# The whole workload run, as the sign-off's power check reads it
power-workload: $(POWER_OUT)/workload.json

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The targets of the specification, section 13.3, on the figures of each mode
POWER_TARGETS ?= tests/cases/power_targets.txt

.PHONY: check-power-targets
check-power-targets: $(POWER_OUT)/summary.txt
	@python3 scripts/power_targets.py --targets $(POWER_TARGETS) --results $(POWER_OUT)

# ----------------------------------------------------------------------------
# Sign-off power over the adapting window
# ----------------------------------------------------------------------------

# The 1.1.1 sign-off configuration with its power taken over the adapting
# window, as the 1.2 configuration takes it. Its TT extraction is the SPEF
# that the modes of 1.1.1 are computed with.
POWER_WINDOW_OUT ?= build/signoff/eco1_window

.PHONY: power-window
power-window: eco1-src
	signoff run signoff/npml_eco1_window.toml --only power -j 1 --out $(POWER_WINDOW_OUT)
