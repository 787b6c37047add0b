# ----------------------------------------------------------------------------
# power_activity.mk : activity of each operating mode on a final netlist
# ----------------------------------------------------------------------------

POWER_BUILD         ?= build/npml_eco1
POWER_NETLIST       ?= $(POWER_BUILD)/final/npml.v
POWER_DESIGN        ?= $(POWER_BUILD)/design.json
POWER_OUT           ?= $(POWER_BUILD)/power_modes
POWER_TB            ?= tests/power_modes_tb.sv
POWER_CPUS          ?= 6-7
POWER_THREADS       ?= 1
POWER_SEED          ?= 1
POWER_WORKLOAD_ARGS ?= +test=workload +period_ns=1.0

# Windows of the own bench in ns. The tracking window is as long as the
# workload's, and each start lies clear of every clock edge.
POWER_TRACKING_START ?= 3000.25
POWER_IDLE_START     ?= 4000.25
POWER_IDLE_NS        ?= 5000
POWER_STOPPED_START  ?= 4000.25
POWER_STOPPED_NS     ?= 5000
POWER_SPARE_NS       ?= 1000

POWER_MODES   ?= adapting tracking idle stopped
POWER_PINNED   = taskset -c $(POWER_CPUS)
POWER_COPY     = $(POWER_OUT)/netlist.v
POWER_BENCH    = $(if $(wildcard $(POWER_DESIGN)),$(shell python3 -c 'import json; \
                 print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))'))
POWER_BENCH_TOP = $(if $(wildcard $(POWER_DESIGN)),$(shell python3 -c 'import json; \
                 print(json.load(open("$(POWER_DESIGN)"))["bench"]["top"])'))
POWER_CELLS    = $(POWER_COPY) $(KIT_CELLS) $(SRAM_MODELS)

.PHONY: power-activity power-adapting power-tracking power-idle power-stopped

power-activity: $(POWER_OUT)/figures.txt
	@cat $<

power-adapting: $(POWER_OUT)/adapting.saif
power-tracking: $(POWER_OUT)/tracking.saif
power-idle:     $(POWER_OUT)/idle.saif
power-stopped:  $(POWER_OUT)/stopped.saif

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

# A time in ns as a count of the simulator's 1 ps ticks
power_ticks = $$(awk "BEGIN { printf \"%d\", ($(1)) * 1000 + 0.5 }")

# FIGURE value of NAME in LOG, empty when the line is missing
power_figure = $$(sed -n 's/^FIGURE $(2) \([0-9.]*\)$$/\1/p' $(1) | tail -1)

# Nets of the design's own scope, all nets, toggles and clock-port toggles of
# a SAIF file, and its time unit and duration
define power_saif_summary
awk 'BEGIN { depth = 0; nets = 0; all = 0; toggles = 0; clocks = 0; unit = ""; duration = -1 } \
     /^\(TIMESCALE / { unit = $$2 " " $$3; sub(/\)$$/, "", unit); next } \
     /^\(DURATION / { duration = $$2; sub(/\)$$/, "", duration); next } \
     /^\((INSTANCE|NET)/ { scope[++depth] = $$1; next } \
     /^\)$$/ { depth--; next } \
     /^\(.* \(TC [0-9]+\)\)$$/ { all++; count = $$NF; sub(/\)\)$$/, "", count); toggles += count; \
         if (depth == 3 && scope[3] == "(NET") { nets++; if ($$1 == "(clk" || $$1 == "(pclk") clocks += count } } \
     END { printf "unit=\"%s\" duration=%s nets=%d all_nets=%d toggles=%d clock_toggles=%d\n", \
           unit, duration, nets, all, toggles, clocks }' $(1)
endef

# The SAIF of a run must cover exactly the window from START to END (ns)
# with net activity: $(call power_check_saif,FILE,START,END,NAME)
define power_check_saif
	test -s $(1) || { echo "$(4): no activity file $(1)"; exit 1; }; \
	eval "$$($(call power_saif_summary,$(1)))"; \
	window=$(call power_ticks,$(3) - $(2)); \
	if [ "$$unit" != "1 ps" ] || [ "$$duration" != "$$window" ] || [ "$$nets" -eq 0 ]; then \
	    echo "$(4): $(1) has unit '$$unit', duration $$duration ticks and $$nets nets, expected 1 ps, $$window ticks and nets"; \
	    exit 1; \
	fi
endef

# The netlist is read where it stands and is no prerequisite, so that no
# rule of the layout is ever asked for. The copy is rewritten only when its
# content changes. The kit models its RVT cells alone.
$(POWER_COPY): FORCE
	$(call need_files,$(POWER_NETLIST),power activity)
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' $(POWER_NETLIST) > $@.new && test -s $@.new || \
	    { rm -f $@.new; echo "power activity: no netlist copy from $(POWER_NETLIST)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Adapting: the workload run of the sign-off bench
# ----------------------------------------------------------------------------

# The design json is read as it stands and never remade here, because its
# rule would refresh the patched copy of the sources.
#
# A whole run finds the window and must pass. A second run counts from the
# window's start and is stopped at its end, so it cannot reach its verdict,
# and it passes with no failure line, the same start and a SAIF of exactly
# the window.
$(POWER_OUT)/workload.log: $(POWER_COPY) $(POWER_BENCH)
	$(call need_files,$(POWER_DESIGN) $(POWER_BENCH) $(KIT_CELLS) $(SRAM_MODELS),power adapting)
	@rm -f $@ $@.new $(POWER_OUT)/workload.saif
	@begin=$$(date +%s.%N); \
	$(POWER_PINNED) $(call simulate_activity_random,$(POWER_BENCH_TOP),$(POWER_BENCH) $(POWER_CELLS),$(POWER_BENCH_TOP).dut,$(POWER_OUT)/workload.saif,$(TOP),$(POWER_SEED)) \
	    $(call simulate_threads,$(POWER_THREADS)) $(POWER_WORKLOAD_ARGS) > $@.new 2>&1; \
	status=$$?; \
	echo "power run: $$(awk "BEGIN { printf \"%.0f\", $$(date +%s.%N) - $$begin }") s" >> $@.new; \
	start=$(call power_figure,$@.new,workload_start_ns); end=$(call power_figure,$@.new,workload_end_ns); \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $@.new || [ -z "$$start" ] || [ -z "$$end" ]; then \
	    tail -5 $@.new; echo "power adapting: workload run failed or printed no window, log in $@.new"; exit 1; \
	fi
	@mv $@.new $@
	@touch $(POWER_OUT)/workload.saif

$(POWER_OUT)/workload.saif: $(POWER_OUT)/workload.log
	@test -s $@ || { echo "power workload: no activity file $@"; exit 1; }

$(POWER_OUT)/adapting.saif: $(POWER_OUT)/workload.log
	@rm -f $@ $@.new $(POWER_OUT)/adapting.figures
	@start=$(call power_figure,$<,workload_start_ns); end=$(call power_figure,$<,workload_end_ns); \
	log=$(POWER_OUT)/adapting.log; begin=$$(date +%s.%N); \
	$(POWER_PINNED) $(call simulate_activity_window_random,$(POWER_BENCH_TOP),$(POWER_BENCH) $(POWER_CELLS),$(POWER_BENCH_TOP).dut,$@.new,$(TOP),$(POWER_SEED),$(call power_ticks,$$start),$(call power_ticks,$$end)) \
	    $(call simulate_threads,$(POWER_THREADS)) $(POWER_WORKLOAD_ARGS) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.0f\", $$(date +%s.%N) - $$begin }"); \
	if [ $$status -ne 0 ] && [ $$status -ne $(SIMULATE_TIMEOUT_STATUS) ]; then \
	    tail -5 $$log; rm -f $@.new; echo "power adapting: exit $$status, log in $$log"; exit 1; \
	fi; \
	if grep -qE '^(BENCH FAIL|CHECK FAILED|MISMATCH)' $$log || [ "$(call power_figure,$$log,workload_start_ns)" != "$$start" ]; then \
	    grep -E '^(BENCH FAIL|CHECK FAILED|MISMATCH|FIGURE workload)' $$log | head -5; \
	    rm -f $@.new; echo "power adapting: failure line or another window, log in $$log"; exit 1; \
	fi; \
	$(call power_check_saif,$@.new,$$start,$$end,power adapting); \
	echo "adapting $$start $$end $$seconds" > $(POWER_OUT)/adapting.figures; \
	mv $@.new $@

# ----------------------------------------------------------------------------
# Tracking, idle and clocks stopped: the own bench
# ----------------------------------------------------------------------------

# $(call power_mode,MODE,START,LENGTH) with START and LENGTH in ns. The run
# ends with the bench at the window's end, and the time limit beyond it
# stops only a bench that hangs.
define power_mode
	$(call need_files,$(POWER_TB) $(KIT_CELLS) $(SRAM_MODELS),power $(1))
	@rm -f $@ $@.new $(POWER_OUT)/$(1).figures
	@start=$(2); length=$(3); end=$$(awk "BEGIN { printf \"%.3f\", $$start + $$length }"); \
	log=$(POWER_OUT)/$(1).log; begin=$$(date +%s.%N); \
	$(POWER_PINNED) $(call simulate_activity_window_random,power_modes_tb,$(POWER_TB) $(POWER_CELLS),power_modes_tb.dut,$@.new,$(TOP),$(POWER_SEED),$(call power_ticks,$$start),$(call power_ticks,$$end + $(POWER_SPARE_NS))) \
	    $(call simulate_threads,$(POWER_THREADS)) +mode=$(1) +window_start_ns=$$start +window_ns=$$length > $$log 2>&1; \
	status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.0f\", $$(date +%s.%N) - $$begin }"); \
	shown_start=$(call power_figure,$$log,window_start_ns); shown_end=$(call power_figure,$$log,window_end_ns); \
	if [ $$status -ne 0 ] || ! grep -q '^POWER MODES PASS' $$log; then \
	    grep -E 'FAIL' $$log | head -5; rm -f $@.new; echo "power $(1): exit $$status or no pass line, log in $$log"; exit 1; \
	fi; \
	if [ -z "$$shown_start" ] || [ -z "$$shown_end" ] || \
	   [ $(call power_ticks,$$shown_start) -ne $(call power_ticks,$$start) ] || \
	   [ $(call power_ticks,$$shown_end) -ne $(call power_ticks,$$end) ]; then \
	    rm -f $@.new; echo "power $(1): window '$$shown_start' to '$$shown_end' shown, $$start to $$end asked, log in $$log"; exit 1; \
	fi; \
	$(call power_check_saif,$@.new,$$start,$$end,power $(1)); \
	echo "$(1) $$shown_start $$shown_end $$seconds" > $(POWER_OUT)/$(1).figures; \
	mv $@.new $@
endef

POWER_WORKLOAD_NS = $$(awk "BEGIN { print $(call power_figure,$(POWER_OUT)/workload.log,workload_end_ns) - $(call power_figure,$(POWER_OUT)/workload.log,workload_start_ns) }")

$(POWER_OUT)/tracking.saif: $(POWER_COPY) $(POWER_TB) $(POWER_OUT)/workload.log
	$(call power_mode,tracking,$(POWER_TRACKING_START),$(POWER_WORKLOAD_NS))

$(POWER_OUT)/idle.saif: $(POWER_COPY) $(POWER_TB)
	$(call power_mode,idle,$(POWER_IDLE_START),$(POWER_IDLE_NS))

$(POWER_OUT)/stopped.saif: $(POWER_COPY) $(POWER_TB)
	$(call power_mode,stopped,$(POWER_STOPPED_START),$(POWER_STOPPED_NS))

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Every SAIF is checked again against its window. Toggles are compared per
# ns: idle must toggle less than a quarter as often as tracking, and no net
# may toggle with the clocks stopped.
$(POWER_OUT)/figures.txt: $(foreach mode,$(POWER_MODES),$(POWER_OUT)/$(mode).saif)
	$(call need_files,$(foreach mode,$(POWER_MODES),$(POWER_OUT)/$(mode).figures),power activity)
	@rm -f $@ $@.new
	@for mode in $(POWER_MODES); do \
	    read name start end seconds < $(POWER_OUT)/$$mode.figures; \
	    $(call power_check_saif,$(POWER_OUT)/$$mode.saif,$$start,$$end,power $$mode); \
	done
	@{ printf '%-9s %11s %11s %12s %7s %7s %9s %12s %12s\n' mode start_ns end_ns duration_ns run_s nets all_nets \
	       toggles clock_toggles; \
	  for mode in $(POWER_MODES); do \
	      read name start end seconds < $(POWER_OUT)/$$mode.figures; \
	      eval "$$($(call power_saif_summary,$(POWER_OUT)/$$mode.saif))"; \
	      printf '%-9s %11.3f %11.3f %12.3f %7d %7d %9d %12d %12d\n' $$mode $$start $$end \
	          $$(awk "BEGIN { print $$end - $$start }") $$seconds $$nets $$all_nets $$toggles $$clock_toggles; \
	  done; } > $@.new
	@awk 'NR > 1 { rate[$$1] = $$8 / $$4; clocks[$$1] = $$9; toggles[$$1] = $$8 } \
	      END { if (!("tracking" in rate) || !("idle" in rate) || !("stopped" in rate)) { print "power activity: modes missing"; exit 1 } \
	            if (rate["tracking"] <= 0 || rate["idle"] >= 0.25 * rate["tracking"]) { \
	                printf "power activity: idle toggles %.1f per ns against %.1f in tracking\n", rate["idle"], rate["tracking"]; exit 1 } \
	            if (toggles["stopped"] != 0 || clocks["stopped"] != 0) { \
	                printf "power activity: %d toggles with the clocks stopped\n", toggles["stopped"]; exit 1 } }' $@.new
	@mv $@.new $@
