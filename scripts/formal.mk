# ----------------------------------------------------------------------------
# formal.mk : equivalence proofs of surviving mutants
# ----------------------------------------------------------------------------

FORMAL_BUILD  ?= build/mutants
FORMAL_CPUS   ?= 12-14
FORMAL_PINNED  = taskset -c $(FORMAL_CPUS)
FORMAL_LIMIT  ?= 1800
FORMAL_FILES   = tests/formal/formal_clock.v tests/formal/clock_gate_model.v \
                 tests/formal/context_ram_port.v tests/formal/context_miter.sv tests/formal/context_mutant.sby \
                 rtl/npml_context.v rtl/npml_clock_gate.v \
                 rtl/macros/fakeram_256x64.v

# Survivor 95 of the mutation check, and a flag that does change the loads
CONTEXT_SURVIVOR = /assign load_read/s/!step\[0\]/!1'b0/
CONTEXT_BAD      = /assign load_read/s/!step\[0\]/!1'b1/

# One run of the context miter: $(call context_run,FOLDER,MUTATION,MODE,DEPTH).
# The mutant is made from the RTL and renamed, so that both designs can stand
# in one miter. A mutation that does not apply leaves no status, which fails.
define context_run
	@rm -rf $(1) && mkdir -p $(1)
	@sed -e "$(2)" -e "s/^module npml_context #/module npml_context_mutant #/" \
	    rtl/npml_context.v > $(1)/npml_context_mutant.v
	@if [ $$(diff rtl/npml_context.v $(1)/npml_context_mutant.v | grep -c '^>') -ne 2 ]; then \
	    echo "mutant proofs: the mutation did not apply in $(1)"; \
	else \
	    sed -e "s|@MODE@|$(3)|" -e "s|@DEPTH@|$(4)|" -e "s|@FORMAL@|$(CURDIR)/tests/formal|" \
	        -e "s|@RTL@|$(CURDIR)/rtl|" -e "s|@MUTANT@|$(abspath $(1))|" \
	        tests/formal/context_mutant.sby > $(1)/context.sby; \
	    cd $(1) && /usr/bin/time -f "%e s" -o time.txt \
	        timeout $(FORMAL_LIMIT) $(FORMAL_PINNED) sby -f -d run context.sby > sby.log 2>&1; \
	    tail -n 4 sby.log; echo "run time $$(cat time.txt)"; \
	fi
endef

# Read the status that a run left: $(call expect,FOLDER,NAME,STATUS)
define expect
	verdict=$$(cat $(1)/run/status 2>/dev/null); \
	echo "$(2): $${verdict:-no status}"; \
	case "$$verdict" in $(3)*) ;; *) status=1 ;; esac
endef

.PHONY: check-mutant-proofs

# The proof must end proved, the same miter must find the difference that the
# bad mutant makes, and every cover must be reached, so that a miter which
# cannot fail, or whose assumptions leave no real run, is caught too.
check-mutant-proofs:
	@for file in $(FORMAL_FILES); do \
	    test -f $$file || { echo "mutant proofs: missing $$file"; echo "FAIL: mutant proofs"; exit 1; }; \
	done
	$(call context_run,$(FORMAL_BUILD)/context_95,$(CONTEXT_SURVIVOR),prove,4)
	$(call context_run,$(FORMAL_BUILD)/context_bad,$(CONTEXT_BAD),bmc,12)
	$(call context_run,$(FORMAL_BUILD)/context_reach,$(CONTEXT_SURVIVOR),cover,40)
	@status=0; \
	$(call expect,$(FORMAL_BUILD)/context_95,survivor 95 proof,PASS); \
	$(call expect,$(FORMAL_BUILD)/context_bad,bad mutant search,FAIL); \
	$(call expect,$(FORMAL_BUILD)/context_reach,survivor 95 reach,PASS); \
	if [ $$status -eq 0 ]; then echo "PASS: mutant proofs"; else echo "FAIL: mutant proofs"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Survivor 91 against the RTL, in simulation
# ----------------------------------------------------------------------------

COMPARE_DIR     = $(FORMAL_BUILD)/compare_91
COMPARE_SEEDS  ?= 1 2 3
COMPARE_FILES   = tests/mutant_compare_tb.sv $(RTL) $(SRAM_MODELS) $(KIT_CELLS) \
                  $(COMPARE_DIR)/npml_lane_mutant.v $(COMPARE_DIR)/npml_mutant.v
LANE_SURVIVOR   = s/s5_valid    <= s4_valid;/s5_valid    <= s4_valid || LANE == 2;/

.PHONY: check-mutant-91-scan

# No proof settles survivor 91. Both tops run from the same random inputs,
# in test mode with one-cycle rst_n drops and in functional mode with one
# reset. With scan_en raised at random an output must come to differ, and
# with scan_en low none may in the cycles run.
check-mutant-91-scan:
	$(call need_files,tests/mutant_compare_tb.sv rtl/npml_lane.v rtl/npml.v $(SRAM_MODELS) $(KIT_CELLS),mutant 91)
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	@sed -e "$(LANE_SURVIVOR)" -e "s/^module npml_lane #/module npml_lane_mutant #/" \
	    rtl/npml_lane.v > $(COMPARE_DIR)/npml_lane_mutant.v
	@sed -e "s/^module npml #/module npml_mutant #/" -e "s/npml_lane #(/npml_lane_mutant #(/" \
	    rtl/npml.v > $(COMPARE_DIR)/npml_mutant.v
	@status=0; \
	[ $$(diff rtl/npml_lane.v $(COMPARE_DIR)/npml_lane_mutant.v | grep -c '^>') -eq 2 ] || \
	    { echo "mutant 91: the mutation did not apply"; status=1; }; \
	for seed in $(COMPARE_SEEDS); do \
	    for mode in test:1:40 functional:0:1000000; do \
	        for scan in 4 0; do \
	            set -- $$(echo $$mode | tr ':' ' '); \
	            log=$(COMPARE_DIR)/$${1}_seed$${seed}_scan$${scan}.log; \
	            timeout $(FORMAL_LIMIT) $(FORMAL_PINNED) $(call simulate,mutant_compare_tb,$(COMPARE_FILES)) \
	                +seed=$$seed +test_mode=$$2 +reset_rate=$$3 +scan_rate=$$scan > $$log 2>&1; \
	            result=$$(grep -E '^(DIFFERENCE|SAME)' $$log || echo "no result"); \
	            echo "$$1 mode, seed $$seed, scan_rate $$scan: $$result"; \
	            case "$$scan:$$result" in 4:DIFFERENCE*|0:SAME*) ;; *) status=1 ;; esac; \
	        done; \
	    done; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS: mutant 91 differs only with scan_en"; \
	else echo "FAIL: mutant 91 differs only with scan_en"; fi; \
	exit $$status
