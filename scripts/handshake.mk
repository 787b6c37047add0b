# ----------------------------------------------------------------------------
# handshake.mk : formal checks of the 1.1 APB request handshake
# ----------------------------------------------------------------------------

ECO1              ?= build/npml_eco1
HANDSHAKE_BUILD   ?= $(ECO1)/formal
HANDSHAKE_RTL      = $(ECO1)/src/rtl
HANDSHAKE_CPUS    ?= 14
HANDSHAKE_PINNED   = taskset -c $(HANDSHAKE_CPUS)
HANDSHAKE_LIMIT   ?= 1800
# PDR needed 5,085 s for the wait bound at half periods 1:3 on the 1.1.1
# sources, alone on one core (runs/h1_wait_bound.rst), so the wait runs get
# about twice that.
HANDSHAKE_WAIT_LIMIT ?= 10800
HANDSHAKE_FILES    = tests/formal/handshake_step.sv tests/formal/handshake_cells.sv \
                     tests/formal/handshake_bench.sv tests/formal/handshake_proof.sby \
                     tests/formal/clock_gate_model.v

# Cover depth in global steps. Power-up takes about 25 of them, and a clock
# edge at least two.
HANDSHAKE_COVER_DEPTH ?= 80
HANDSHAKE_WAIT_BOUND  ?= 48

# A request dropped at a pclk reset without waiting for the clk side, as 1.0 did
HANDSHAKE_BAD = 0,/if (ack_seen || core_down_seen)/s//if (1'b1)/

# Test mode free and held for the trace. The proof needs only the tester's
# hold of presetn, not the hold of rst_n or the quiet time after a reset.
HANDSHAKE_TEST             = -D TEST_MODE -D TEST_HOLD
HANDSHAKE_TEST_COVER_DEPTH ?= 100

# The handshake reset without the held reset. Outside test mode the clk reset
# contains the held reset, so only test mode can show it.
HANDSHAKE_TEST_BAD = s/assign handshake_reset = reset | reset_held;/assign handshake_reset = reset;/

# One run: $(call handshake_run,FOLDER,MUTATION,MODE,DEPTH,DEFINES,ENGINE,FILE).
# The mutation applies to FILE (npml_apb.v or npml_regs.v, the first if not
# given) and must change exactly one line, or the run is not made and leaves
# no status, which fails.
define handshake_run
	@rm -rf $(1) && mkdir -p $(1)/rtl && echo $(HANDSHAKE_LIMIT) > $(1)/limit.txt
	@cp $(HANDSHAKE_RTL)/npml_apb.v $(HANDSHAKE_RTL)/npml_regs.v $(1)/rtl/
	@sed -e "$(if $(2),$(2),p;d)" $(HANDSHAKE_RTL)/$(or $(7),npml_apb.v) > $(1)/rtl/$(or $(7),npml_apb.v)
	@if [ -n "$(2)" ] && [ $$(diff $(HANDSHAKE_RTL)/$(or $(7),npml_apb.v) $(1)/rtl/$(or $(7),npml_apb.v) | grep -c '^>') -ne 1 ]; then \
	    echo "handshake: the mutation did not apply in $(1)"; \
	else \
	    sed -e "s|@MODE@|$(3)|" -e "s|@DEPTH@|$(4)|" -e "s|@DEFINES@|$(5)|" -e "s|@ENGINE@|$(6)|" \
	        -e "s|@FORMAL@|$(CURDIR)/tests/formal|" -e "s|@RTL@|$(abspath $(HANDSHAKE_RTL))|" \
	        -e "s|@COPY@|$(abspath $(1))/rtl|" tests/formal/handshake_proof.sby > $(1)/handshake.sby; \
	    cd $(1) && /usr/bin/time -f "%e s" -o time.txt \
	        timeout $(HANDSHAKE_LIMIT) $(HANDSHAKE_PINNED) sby -f -d run handshake.sby > sby.log 2>&1; \
	    grep -E "summary: +(failed|reached|unreached)|DONE" sby.log | sed 's/^SBY [0-9:]* //'; \
	    echo "run time $$(cat time.txt)"; \
	fi
endef

# Wait bound at one ratio of half periods: $(call handshake_wait,CLK_HALF,PCLK_HALF)
define handshake_wait
	$(call handshake_run,$(HANDSHAKE_BUILD)/wait_$(1)_$(2),,prove,1,-D LIVENESS -D CLK_HALF=$(1) -D PCLK_HALF=$(2) -D BOUND=$(HANDSHAKE_WAIT_BOUND),abc pdr)
endef

# Read the status that a run left: $(call handshake_expect,FOLDER,NAME,STATUS).
# A run that the time limit ended, or that PDR left undecided, is named so.
define handshake_expect
	verdict=$$(cat $(1)/run/status 2>/dev/null); \
	if grep -qs "status 124" $(1)/time.txt; then verdict="timed out after $$(cat $(1)/limit.txt) s"; fi; \
	case "$$verdict" in UNKNOWN*) verdict="undecided ($$verdict)" ;; esac; \
	echo "$(2): $${verdict:-no status}"; \
	case "$$verdict" in $(3)*) ;; *) status=1 ;; esac
endef

# Each run is a target of its own, so that make -j3 runs three side by side
HANDSHAKE_RUNS = test_proof proof wait_1_3 wait_3_1 test_reach reach test_bad bad wait_1_1

.PHONY: check-handshake-proof handshake-files $(addprefix handshake-,$(HANDSHAKE_RUNS))

handshake-files:
	@for file in $(HANDSHAKE_FILES); do \
	    test -f $$file || { echo "handshake: missing $$file"; echo "FAIL: handshake proof"; exit 1; }; \
	done

$(addprefix handshake-,$(HANDSHAKE_RUNS)): handshake-files $(ECO1)/design.json

handshake-proof:
	$(call handshake_run,$(HANDSHAKE_BUILD)/proof,,prove,1,,abc pdr)

handshake-bad:
	$(call handshake_run,$(HANDSHAKE_BUILD)/bad,$(HANDSHAKE_BAD),prove,1,,abc pdr)

handshake-reach:
	$(call handshake_run,$(HANDSHAKE_BUILD)/reach,,cover,$(HANDSHAKE_COVER_DEPTH),,smtbmc yices)

handshake-wait_1_1 handshake-wait_1_3 handshake-wait_3_1: HANDSHAKE_LIMIT = $(HANDSHAKE_WAIT_LIMIT)

handshake-wait_1_1:
	$(call handshake_wait,1,1)

handshake-wait_1_3:
	$(call handshake_wait,1,3)

handshake-wait_3_1:
	$(call handshake_wait,3,1)

handshake-test_proof:
	$(call handshake_run,$(HANDSHAKE_BUILD)/test_proof,,prove,1,$(HANDSHAKE_TEST),abc pdr)

handshake-test_bad:
	$(call handshake_run,$(HANDSHAKE_BUILD)/test_bad,$(HANDSHAKE_TEST_BAD),prove,1,$(HANDSHAKE_TEST),abc pdr,npml_regs.v)

handshake-test_reach:
	$(call handshake_run,$(HANDSHAKE_BUILD)/test_reach,,cover,$(HANDSHAKE_TEST_COVER_DEPTH),$(HANDSHAKE_TEST),smtbmc yices)

# The safety properties must be proved for every interleaving of the clocks,
# with test_mode low and again with it free, the 1.0 drop and the test mode
# mutation must be caught, every cover must be reached in both, and the wait
# bound must be proved at each fixed ratio. PDR finds its own invariants, so
# none are written in the bench, and its depth setting is not used.
check-handshake-proof: $(addprefix handshake-,$(HANDSHAKE_RUNS))
	@status=0; \
	$(call handshake_expect,$(HANDSHAKE_BUILD)/proof,safety proof,PASS); \
	$(call handshake_expect,$(HANDSHAKE_BUILD)/bad,1.0 drop,FAIL); \
	$(call handshake_expect,$(HANDSHAKE_BUILD)/reach,reach,PASS); \
	for ratio in 1_1 1_3 3_1; do \
	    $(call handshake_expect,$(HANDSHAKE_BUILD)/wait_$$ratio,wait bound at half periods $$ratio,PASS); \
	done; \
	$(call handshake_expect,$(HANDSHAKE_BUILD)/test_proof,safety proof in test mode,PASS); \
	$(call handshake_expect,$(HANDSHAKE_BUILD)/test_bad,held reset off the handshake in test mode,FAIL); \
	$(call handshake_expect,$(HANDSHAKE_BUILD)/test_reach,reach in test mode,PASS); \
	if [ $$status -eq 0 ]; then echo "PASS: handshake proof"; else echo "FAIL: handshake proof"; fi; \
	exit $$status
