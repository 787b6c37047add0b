# ----------------------------------------------------------------------------
# powerup.mk : first APB transfer after power-up, ECO RTL and netlist
# ----------------------------------------------------------------------------

ECO1                   ?= build/npml_eco1
POWERUP_BUILD          ?= $(ECO1)
POWERUP_SRC             = $(POWERUP_BUILD)/src
POWERUP_DIR            ?= $(POWERUP_BUILD)/checks/powerup
POWERUP_CPUS           ?= 6-9
POWERUP_JOBS           ?= 4
POWERUP_ORDERS         ?= presetn_first rst_n_first together
POWERUP_RATIOS         ?= 0.125 1.73 10 64
POWERUP_SEEDS          ?= 1 2 3 4
POWERUP_NETLIST        ?= $(POWERUP_BUILD)/final/npml.v
POWERUP_NETLIST_RATIOS ?= 0.125 1.73 64
POWERUP_NETLIST_SEEDS  ?= 1 2 3
POWERUP_ARGS           ?=

POWERUP_BENCH          = $(POWERUP_SRC)/model/npml_model.sv $(POWERUP_SRC)/tb/npml_tb.sv
POWERUP_RTL            = $(if $(wildcard $(POWERUP_BUILD)/design.json),$(shell python3 -c 'import json; \
                         print(" ".join(f for f in json.load(open("$(POWERUP_BUILD)/design.json"))["files"] if "/macros/" not in f))'))
POWERUP_RTL_FILES      = $(POWERUP_RTL) $(SRAM_MODELS) $(KIT_CELLS) $(POWERUP_BENCH)
POWERUP_NETLIST_COPY   = $(POWERUP_DIR)/netlist/netlist.v
POWERUP_NETLIST_FILES  = $(POWERUP_NETLIST_COPY) $(SRAM_MODELS) $(KIT_CELLS) $(POWERUP_BENCH)

.PHONY: check-powerup check-powerup-netlist

# ----------------------------------------------------------------------------
# Runs and verdict
# ----------------------------------------------------------------------------

# One line for each run: order, ratio, start and the plusargs, the period of
# clk added as the sign-off adds it. $(call powerup_runs,RATIOS,STARTS)
define powerup_runs
	for order in $(POWERUP_ORDERS); do \
	    for ratio in $(1); do \
	        for start in $(2); do \
	            echo "$$order $$ratio $$start +test=powerup +powerup=$$order +pclk_ratio=$$ratio $(POWERUP_ARGS) +period_ns=1.0"; \
	        done; \
	    done; \
	done
endef

# Every run goes to its own log and status file, at most POWERUP_JOBS at a
# time: $(call powerup_simulate,FOLDER,FOUR_STATE_COMMAND,RANDOM_COMMAND). The
# random command reads the start from $$start.
define powerup_simulate
	@while read -r order ratio start args; do \
	    name=$$order.$$ratio.$$start; \
	    if [ $$start = four ]; then command="$(2)"; else command="$(3)"; fi; \
	    echo "$$command $$args > $(1)/$$name.log 2>&1; echo \$$? > $(1)/$$name.status"; \
	done < $(1)/runs.txt > $(1)/jobs.sh
	@xargs -d '\n' -P $(POWERUP_JOBS) -I{} taskset -c $(POWERUP_CPUS) sh -c '{}' < $(1)/jobs.sh
endef

# A run passes with exit 0, BENCH PASS and no failure line, and must print
# its outcome once. A missing or unreadable log is a failure.
define powerup_verdict
	@failed=0; runs=0; \
	while read -r order ratio start args; do \
	    runs=$$((runs + 1)); \
	    name=$$order.$$ratio.$$start; log=$(1)/$$name.log; \
	    status=$$(cat $(1)/$$name.status 2>/dev/null || echo missing); \
	    outcome=$$(sed -n 's/^powerup: .*, rst_n \(shown\|released\), pslverr \([01]\), wait \([0-9]*\) of \([0-9]*\) edges$$/rst_n \1, pslverr \2, wait \3 of \4 edges/p' $$log 2>/dev/null); \
	    if [ "$$status" != 0 ] || ! grep -q '^BENCH PASS' $$log || grep -qE 'BENCH FAIL|^CHECK FAILED|^MISMATCH' $$log; then \
	        failed=$$((failed + 1)); \
	        echo "fail: $$order ratio $$ratio start $$start, exit $$status, $${outcome:-no outcome}"; \
	        grep -E '^(CHECK FAILED|MISMATCH)' $$log 2>/dev/null | head -2 | sed 's/^/      /'; \
	    elif [ $$(echo "$$outcome" | grep -c .) -ne 1 ]; then \
	        failed=$$((failed + 1)); \
	        echo "fail: $$order ratio $$ratio start $$start, outcome line missing or repeated in $$log"; \
	    else \
	        echo "pass: $$order ratio $$ratio start $$start, $$outcome"; \
	    fi; \
	done < $(1)/runs.txt; \
	if [ $$runs -eq 0 ] || [ $$failed -gt 0 ]; then \
	    echo "FAIL: $(2), $$failed of $$runs runs failed, logs in $(1)"; exit 1; \
	fi; \
	echo "PASS: $(2), $$runs runs"
endef

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# Each run once in four states, where the registers without a reset start
# unknown, and from random two-state starts of every register of the design
check-powerup: $(POWERUP_BUILD)/design.json
	$(call need_files,$(POWERUP_RTL_FILES),powerup)
	@rm -rf $(POWERUP_DIR)/rtl && mkdir -p $(POWERUP_DIR)/rtl
	@$(call powerup_runs,$(POWERUP_RATIOS),four $(POWERUP_SEEDS)) > $(POWERUP_DIR)/rtl/runs.txt
	$(call powerup_simulate,$(POWERUP_DIR)/rtl,$(call simulate,npml_tb,$(POWERUP_RTL_FILES)),$(call simulate_random,npml_tb,$(POWERUP_RTL_FILES),$(TOP),$$start))
	$(call powerup_verdict,$(POWERUP_DIR)/rtl,powerup rtl)

# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------

# The netlist runs from random two-state starts alone, because in four states
# the loop of the down request and its acknowledge keeps its power-up unknown.
# The kit models its RVT cells alone, so a copy of the netlist names RVT cells
# throughout. The random start of a netlist without the cells' timing comes
# with the activity macro, whose file is not read and is removed.
check-powerup-netlist: $(POWERUP_BUILD)/design.json
	$(call need_files,$(POWERUP_NETLIST) $(SRAM_MODELS) $(KIT_CELLS) $(POWERUP_BENCH),powerup netlist)
	@rm -rf $(POWERUP_DIR)/netlist && mkdir -p $(POWERUP_DIR)/netlist
	@sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' $(POWERUP_NETLIST) > $(POWERUP_NETLIST_COPY)
	@$(call powerup_runs,$(POWERUP_NETLIST_RATIOS),$(POWERUP_NETLIST_SEEDS)) > $(POWERUP_DIR)/netlist/runs.txt
	$(call powerup_simulate,$(POWERUP_DIR)/netlist,,$(call simulate_activity_random,npml_tb,$(POWERUP_NETLIST_FILES),npml_tb.dut,$(POWERUP_DIR)/netlist/$$name.saif,$(TOP),$$start))
	@rm -f $(POWERUP_DIR)/netlist/*.saif
	$(call powerup_verdict,$(POWERUP_DIR)/netlist,powerup netlist $(POWERUP_NETLIST))
