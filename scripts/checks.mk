# ----------------------------------------------------------------------------
# checks.mk : own checks of npml beside sign-off
# ----------------------------------------------------------------------------

CHECKS        = $(BUILD)/checks
CHECK_CPUS   ?= 8-11
CHECK_PINNED  = taskset -c $(CHECK_CPUS)
KIT_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_SEQ       = $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_CELLS     = $(addprefix $(KIT_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
                    INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
SRAM_MODELS   = rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v
CHECK_DEF    ?= $(BUILD)/placed.def
TESTS        ?= tests

# Checks judge the files as they are and build nothing. One that lacks an
# input fails.
define need_files
	@for file in $(1); do \
	    test -f $$file || { echo "$(2): missing $$file"; echo "FAIL: $(2)"; exit 1; }; \
	done
endef

.PHONY: checks check-fourstate check-reset-edge check-scan check-utilization check-vt \
        check-conditions8 check-counter-wrap check-r5-long check-r5-fault

checks: check-fourstate check-reset-edge check-scan check-utilization check-vt \
        check-conditions8 check-counter-wrap check-r5-long check-r5-fault

# ----------------------------------------------------------------------------
# Four-state run after reset
# ----------------------------------------------------------------------------

FOURSTATE_DIR    = $(CHECKS)/fourstate
FOURSTATE_RTL   ?= $(RTL) $(SRAM_MODELS)
FOURSTATE_FILES  = $(TESTS)/fourstate_tb.sv $(FOURSTATE_RTL) $(KIT_CELLS)
FOURSTATE_SEEDS ?= 1 2 3

# An unknown clock gate enable clocks its registers in four states, which
# hides a gate that stays shut in reset. Runs from random register states
# show it, and must give the outputs of the four-state run.
check-fourstate:
	$(call need_files,$(FOURSTATE_FILES),fourstate)
	@rm -rf $(FOURSTATE_DIR) && mkdir -p $(FOURSTATE_DIR)
	@$(CHECK_PINNED) $(call simulate,fourstate_tb,$(FOURSTATE_FILES)) \
	    > $(FOURSTATE_DIR)/four_state.log 2>&1; echo $$? > $(FOURSTATE_DIR)/four_state.status
	@for seed in $(FOURSTATE_SEEDS); do \
	    $(CHECK_PINNED) $(call simulate_random,fourstate_tb,$(FOURSTATE_FILES),$(TOP),$$seed) \
	        > $(FOURSTATE_DIR)/random_$$seed.log 2>&1; echo $$? > $(FOURSTATE_DIR)/random_$$seed.status; \
	done
	@bash scripts/fourstate_verdict.sh $(FOURSTATE_DIR) four_state $(addprefix random_,$(FOURSTATE_SEEDS))

# ----------------------------------------------------------------------------
# Reset assertion on clock edges
# ----------------------------------------------------------------------------

RESET_EDGE_DIR    = $(CHECKS)/reset_edge
RESET_EDGE_RTL   ?= $(RTL) $(SRAM_MODELS)
RESET_EDGE_FILES  = $(TESTS)/reset_edge_tb.sv $(RESET_EDGE_RTL) $(KIT_CELLS)

# A simulation cannot show a metastable flop, but it shows a synchronized reset
# that changes between clock edges, which is where one would come from.
check-reset-edge:
	$(call need_files,$(RESET_EDGE_FILES),reset edge)
	@rm -rf $(RESET_EDGE_DIR) && mkdir -p $(RESET_EDGE_DIR)
	@$(CHECK_PINNED) $(call simulate,reset_edge_tb,$(RESET_EDGE_FILES)) \
	    > $(RESET_EDGE_DIR)/reset_edge.log 2>&1; \
	status=$$?; \
	grep '^reset_edge:' $(RESET_EDGE_DIR)/reset_edge.log; \
	if [ $$status -eq 0 ] && grep -q '^RESET EDGE PASS' $(RESET_EDGE_DIR)/reset_edge.log && \
	    ! grep -q 'RESET EDGE FAIL' $(RESET_EDGE_DIR)/reset_edge.log; then \
	    echo "PASS: reset edge"; \
	else \
	    tail -3 $(RESET_EDGE_DIR)/reset_edge.log; \
	    echo "FAIL: reset edge, log in $(RESET_EDGE_DIR)/reset_edge.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bench at eight conditions
# ----------------------------------------------------------------------------

BENCH_RTL        ?= $(RTL) $(SRAM_MODELS)
BENCH_MODEL      ?= model/npml_model.sv
BENCH_TB         ?= tb/npml_tb.sv
BENCH_FILES       = $(BENCH_RTL) $(KIT_CELLS) $(BENCH_MODEL) $(BENCH_TB)
CONDITIONS8_DIR   = $(CHECKS)/conditions8
CONDITIONS8_FILES = $(BENCH_FILES) $(TESTS)/conditions8_tb.sv

# Every bench run of design.json, with the period of the first clock added as
# the sign-off adds it. The busy run is left out, because at eight conditions a
# command ends before the accesses that the run sends to meet it.
define bench_runs
python3 -c 'import json, sys; design = json.load(open("$(DESIGN)")); \
period = design["clocks"][0]["period_ns"]; runs = design["bench"]["plusargs"]; \
sys.exit("no bench runs") if not runs else None; \
[print(run + " +period_ns=" + str(period)) for run in runs if not run.startswith("+test=busy")]'
endef

check-conditions8:
	$(call need_files,$(CONDITIONS8_FILES) $(DESIGN),conditions 8)
	@rm -rf $(CONDITIONS8_DIR) && mkdir -p $(CONDITIONS8_DIR)
	@$(bench_runs) > $(CONDITIONS8_DIR)/runs.txt || { echo "FAIL: conditions 8, bench runs unreadable"; exit 1; }
	@echo "conditions 8: skipped +test=busy, a command of eight rows ends before its accesses"
	@failed=0; \
	while read -r run; do \
	    log=$(CONDITIONS8_DIR)/$$(echo "$${run% +period_ns=*}" | tr -d '+' | tr ' =' '_-').log; \
	    $(CHECK_PINNED) $(call simulate,conditions8_tb,$(CONDITIONS8_FILES)) $$run > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "conditions 8: pass $$run"; \
	    else \
	        failed=$$((failed + 1)); \
	        grep -E '^(CHECK FAILED|MISMATCH)' $$log | head -5; \
	        echo "conditions 8: FAIL $$run, log in $$log"; \
	    fi; \
	done < $(CONDITIONS8_DIR)/runs.txt; \
	registers=$(CONDITIONS8_DIR)/test-registers.log; \
	grep -q 'CONDITIONS = 8: an entry of 8 or 15 in any position is refused' $$registers || \
	    { failed=$$((failed + 1)); echo "conditions 8: the registers run did not test the refused map entries"; }; \
	if [ $$failed -eq 0 ]; then echo "PASS: conditions 8"; else echo "FAIL: conditions 8, $$failed failed"; exit 1; fi

# ----------------------------------------------------------------------------
# ADAPT_COUNT wrap
# ----------------------------------------------------------------------------

COUNTER_WRAP_DIR   = $(CHECKS)/counter_wrap
COUNTER_WRAP_FILES = $(TESTS)/counter_wrap_tb.sv $(BENCH_RTL) $(KIT_CELLS) $(BENCH_MODEL)

check-counter-wrap:
	$(call need_files,$(COUNTER_WRAP_FILES),counter wrap)
	@rm -rf $(COUNTER_WRAP_DIR) && mkdir -p $(COUNTER_WRAP_DIR)
	@$(CHECK_PINNED) $(call simulate,counter_wrap_tb,$(COUNTER_WRAP_FILES)) \
	    > $(COUNTER_WRAP_DIR)/counter_wrap.log 2>&1; \
	status=$$?; \
	grep '^counter_wrap:' $(COUNTER_WRAP_DIR)/counter_wrap.log; \
	if [ $$status -eq 0 ] && grep -q '^COUNTER WRAP PASS' $(COUNTER_WRAP_DIR)/counter_wrap.log && \
	    ! grep -q 'COUNTER WRAP FAIL' $(COUNTER_WRAP_DIR)/counter_wrap.log; then \
	    echo "PASS: counter wrap"; \
	else \
	    tail -3 $(COUNTER_WRAP_DIR)/counter_wrap.log; \
	    echo "FAIL: counter wrap, log in $(COUNTER_WRAP_DIR)/counter_wrap.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# R5 criterion over 10^6 hits, and the floor-shift fault
# ----------------------------------------------------------------------------

R5_LONG_DIR     = $(CHECKS)/r5_long
R5_SEEDS       ?= 4 5 6 7 8
R5_CYCLES      ?= 250000
R5_FAULT_DIR    = $(CHECKS)/r5_fault
R5_FAULT_PATCH  = $(TESTS)/r5_floor_shift.patch
R5_FAULT_SEED   = 1
R5_FAULT_CYCLES ?= 25000 250000
R5_FAULT_RTL    = $(addprefix $(R5_FAULT_DIR)/src/rtl/,$(notdir $(RTL))) $(SRAM_MODELS)
R5_FAULT_FILES  = $(R5_FAULT_RTL) $(KIT_CELLS) $(R5_FAULT_DIR)/src/model/npml_model.sv $(BENCH_TB)

# The review run with a seed and a count of groups: $(call r5_run,FILES,SEED,CYCLES,LOG).
# 250,000 groups of four samples, all on row 0, give 10^6 hits and about 310 us
# of simulated time, so the watchdog is raised from 400 us to 1 ms.
define r5_run
( $(CHECK_PINNED) $(call simulate,npml_tb,$(1)) +test=review +seed=$(2) +r5_cycles=$(3) \
      +watchdog_us=1000 +period_ns=1.0 > $(4).log 2>&1; echo $$? > $(4).status )
endef

# The five seeds were named before any of them was run. They run side by side,
# and every one must meet the criterion.
check-r5-long:
	$(call need_files,$(BENCH_FILES) scripts/r5_summary.py,r5 long)
	@rm -rf $(R5_LONG_DIR) && mkdir -p $(R5_LONG_DIR)
	@for seed in $(R5_SEEDS); do \
	    $(call r5_run,$(BENCH_FILES),$$seed,$(R5_CYCLES),$(R5_LONG_DIR)/seed_$$seed) & \
	done; wait
	@python3 scripts/r5_summary.py --hits $$((4 * $(R5_CYCLES))) --expect pass --output $(R5_LONG_DIR)/summary.txt \
	    --title "R5 over $$((4 * $(R5_CYCLES))) hits, review run, $(BENCH_TB)" \
	    $(foreach seed,$(R5_SEEDS),$(R5_LONG_DIR)/seed_$(seed).log) && echo "PASS: r5 long" || \
	    { echo "FAIL: r5 long, logs in $(R5_LONG_DIR)"; exit 1; }

# Copies of the design and the model floor the signed tap step, the fault of
# finding R5. Each run must fail the criterion and nothing else, which is this
# check's pass.
check-r5-fault:
	$(call need_files,$(BENCH_FILES) $(R5_FAULT_PATCH) scripts/r5_summary.py,r5 fault)
	@rm -rf $(R5_FAULT_DIR) && mkdir -p $(R5_FAULT_DIR)/src/rtl $(R5_FAULT_DIR)/src/model
	@cp $(RTL) $(R5_FAULT_DIR)/src/rtl/ && cp $(BENCH_MODEL) $(R5_FAULT_DIR)/src/model/npml_model.sv
	@patch -p1 -s -d $(R5_FAULT_DIR)/src < $(R5_FAULT_PATCH) || \
	    { echo "r5 fault: $(R5_FAULT_PATCH) does not apply"; echo "FAIL: r5 fault"; exit 1; }
	@for cycles in $(R5_FAULT_CYCLES); do \
	    $(call r5_run,$(R5_FAULT_FILES),$(R5_FAULT_SEED),$$cycles,$(R5_FAULT_DIR)/hits_$$((4 * cycles))) & \
	done; wait
	@status=0; for cycles in $(R5_FAULT_CYCLES); do \
	    python3 scripts/r5_summary.py --hits $$((4 * cycles)) --expect fail \
	        --output $(R5_FAULT_DIR)/summary_$$((4 * cycles)).txt \
	        --title "R5 floor-shift fault, review run, seed $(R5_FAULT_SEED)" \
	        $(R5_FAULT_DIR)/hits_$$((4 * cycles)).log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS: r5 fault"; else echo "FAIL: r5 fault, logs in $(R5_FAULT_DIR)"; exit 1; fi

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_DIR      = $(CHECKS)/scan
SCAN_NETLIST ?= $(BUILD)/placed.v
SCAN_CHAINS  ?= $(BUILD)/scan_chains.txt

# The kit has Verilog models of its RVT cells alone, and the other flavours
# have the same functions, so a copy of the netlist names RVT cells. Taps,
# fill and decaps have no model and no logic.
check-scan:
	$(call need_files,$(SCAN_NETLIST) $(SCAN_CHAINS) $(KIT_CELLS) $(SRAM_MODELS),scan)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@sed -E -e 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' \
	    -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\( *\);$$/d' \
	    $(SCAN_NETLIST) > $(SCAN_DIR)/netlist.v
	@flops=$$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_R ' $(SCAN_DIR)/netlist.v); \
	chains=$$(awk '$$1 == "chain" { printf "+length%s=%s ", $$2, $$4; if ($$3 == "pclk") printf "+pclk%s=1 ", $$2 }' \
	    $(SCAN_CHAINS)); \
	$(CHECK_PINNED) $(call simulate_cells,scan_tb,$(TESTS)/scan_tb.sv $(SCAN_DIR)/netlist.v $(KIT_CELLS) $(SRAM_MODELS)) \
	    +flops=$$flops $$chains > $(SCAN_DIR)/scan.log 2>&1; \
	status=$$?; \
	grep '^scan:' $(SCAN_DIR)/scan.log | sort -k3,3n; \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/scan.log; then \
	    echo "PASS: scan, $(SCAN_NETLIST)"; \
	else \
	    tail -5 $(SCAN_DIR)/scan.log; echo "FAIL: scan, $(SCAN_NETLIST), log in $(SCAN_DIR)/scan.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Utilization and Vt mix of the layout
# ----------------------------------------------------------------------------

CHECK_LAYOUT_ENV = FLOW_DIR=$(CURDIR)/flow DEF=$(abspath $(CHECK_DEF))

check-utilization:
	$(call need_files,$(CHECK_DEF),utilization)
	@mkdir -p $(CHECKS)
	@$(CHECK_LAYOUT_ENV) $(CHECK_PINNED) openroad -no_splash -exit scripts/check_utilization.tcl \
	    > $(CHECKS)/utilization.log 2>&1; \
	status=$$?; \
	grep -E '^(pass|FAIL|PASS|utilization)' $(CHECKS)/utilization.log; \
	grep -q '^PASS: utilization' $(CHECKS)/utilization.log && [ $$status -eq 0 ] || \
	    { grep -q '^FAIL' $(CHECKS)/utilization.log || tail -5 $(CHECKS)/utilization.log; \
	      echo "FAIL: utilization, log in $(CHECKS)/utilization.log"; exit 1; }

check-vt:
	$(call need_files,$(CHECK_DEF),vt mix)
	@mkdir -p $(CHECKS)
	@$(CHECK_LAYOUT_ENV) $(CHECK_PINNED) openroad -no_splash -exit scripts/check_vt.tcl \
	    > $(CHECKS)/vt.log 2>&1; \
	status=$$?; \
	grep -E '^(pass|FAIL|PASS|vt:)' $(CHECKS)/vt.log; \
	grep -q '^PASS: vt mix' $(CHECKS)/vt.log && [ $$status -eq 0 ] || \
	    { grep -q '^FAIL' $(CHECKS)/vt.log || tail -5 $(CHECKS)/vt.log; \
	      echo "FAIL: vt mix, log in $(CHECKS)/vt.log"; exit 1; }
