# ----------------------------------------------------------------------------
# eco2_formal.mk : release 1.2 modules proved equal to those of 1.1.1
# ----------------------------------------------------------------------------

ECO1                ?= build/npml_eco1
ECO2                ?= build/npml_eco2
ECO2_FORMAL_BUILD   ?= $(ECO2)/formal
ECO2_FORMAL_CPUS    ?= 12-14
ECO2_FORMAL_PINNED   = taskset -c $(ECO2_FORMAL_CPUS)
ECO2_FORMAL_LIMIT   ?= 1800

# The history proof takes about 1500 s on the shared CPU set, so it has a
# limit of its own.
ECO2_FORMAL_LIMIT_history_equal ?= 3600

ECO2_OLD_RTL         = $(ECO1)/src/rtl
ECO2_NEW_RTL         = $(ECO2)/src/rtl
ECO2_FORMAL_FILES    = tests/formal/formal_clock.v tests/formal/handshake_step.sv tests/formal/clock_gate_model.v tests/formal/eco2/equal.sby \
                       tests/formal/eco2/history_equal.sv tests/formal/eco2/context_equal.sv \
                       tests/formal/eco2/regs_equal.sv tests/formal/eco2/merge_equal.sv \
                       tests/formal/eco2/rows_equal.sv tests/formal/eco2/back_equal.sv \
                       tests/formal/eco2/sram_port.v

# The 1.1.1 modules are renamed, so that both versions stand in one miter
ECO2_RENAME = sed -E 's/\b(npml_(history_ram|history|context_ram|context|merge|coef_file|target|east|regs))\b/\1_old/g'

# ----------------------------------------------------------------------------
# Miters
# ----------------------------------------------------------------------------

ECO2_MODULES_history_equal = npml_history.v npml_history_ram.v
ECO2_MODULES_context_equal = npml_context.v npml_context_ram.v
ECO2_MODULES_regs_equal    = npml_regs.v
ECO2_MODULES_merge_equal   = npml_merge.v
ECO2_MODULES_back_equal    = npml_coef_file.v npml_target.v npml_east.v

# One proof for each coefficient row, which back_equal then assumes. A
# single proof of all rows was still undecided after twelve minutes.
ECO2_ROWS = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15

$(foreach row,$(ECO2_ROWS),$(eval ECO2_TOP_rows_equal_$(row)     = rows_equal))
$(foreach row,$(ECO2_ROWS),$(eval ECO2_DEFINES_rows_equal_$(row) = -DROW=$(row)))
$(foreach row,$(ECO2_ROWS),$(eval ECO2_MODULES_rows_equal_$(row) = npml_coef_file.v))
$(foreach row,$(ECO2_ROWS),$(eval ECO2_PROOF_rows_equal_$(row)   = 2 smtbmc yices))

# Macro models. The context SRAMs are replaced by a port model whose read
# data the miter shares between the two designs (see context_equal.sv), which
# the plain Verilog reader takes.
ECO2_MACROS_history_equal = $(ECO2_NEW_RTL)/macros/fakeregfile_128x64.v
ECO2_PORTS_context_equal  = tests/formal/eco2/sram_port.v

# Depth and engine of each proof
ECO2_PROOF_history_equal = 4 smtbmc yices
ECO2_PROOF_context_equal = 4 smtbmc yices
ECO2_PROOF_regs_equal    = 4 smtbmc yices
ECO2_PROOF_merge_equal   = 4 smtbmc yices
ECO2_PROOF_back_equal    = 2 smtbmc yices

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each is FILE:SED on a 1.2 module and must change exactly one line. Most
# make a gate miss one case that the function needs. The other lets the
# coefficient file take a group while ADAPT_EN is low (rows).
ECO2_BAD_history = npml_history.v:s/\.enable      (smp_valid),/.enable      (smp_valid \& !smp_data[0]),/
ECO2_BAD_context = npml_context_ram.v:s/\.enable      (enable),/.enable      (enable \& !write),/
ECO2_BAD_regs    = npml_regs.v:s/assign cfg_adapt_open = cfg_adapt_en | access;/assign cfg_adapt_open = cfg_adapt_en;/
ECO2_BAD_count   = npml_regs.v:s/\.enable      (event_adapt | access),/.enable      (event_adapt),/
ECO2_BAD_merge   = npml_merge.v:s/\.enable(delta_valid & cfg_adapt_open)/.enable(delta_valid \& cfg_adapt_open \& !delta_cond[0])/
ECO2_BAD_rows    = npml_coef_file.v:s/assign adapt_allowed = write_valid \& cfg_adapt_en \& ~adapt_hold;/assign adapt_allowed = write_valid \& ~adapt_hold;/
ECO2_BAD_back    = npml_coef_file.v:s/\.enable      (row_update | target_update | update_written),/.enable      (row_update | target_update),/

ECO2_BAD_MITER_history = history_equal
ECO2_BAD_MITER_context = context_equal
ECO2_BAD_MITER_regs    = regs_equal
ECO2_BAD_MITER_count   = regs_equal
ECO2_BAD_MITER_merge   = merge_equal
ECO2_BAD_MITER_rows    = rows_equal_0
ECO2_BAD_MITER_back    = back_equal

ECO2_BAD_DEPTH ?= 8

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

eco2_limit = $(or $(ECO2_FORMAL_LIMIT_$(notdir $(1))),$(ECO2_FORMAL_LIMIT))

# $(call eco2_run,FOLDER,MITER,MODE,DEPTH,ENGINE,BAD). A bad input that does
# not change exactly one line leaves no status, which fails.
define eco2_run
	@rm -rf $(1) && mkdir -p $(1)/old $(1)/new
	@for file in $(ECO2_MODULES_$(2)); do \
	    $(ECO2_RENAME) $(ECO2_OLD_RTL)/$$file > $(1)/old/$$file; \
	    cp $(ECO2_NEW_RTL)/$$file $(1)/new/$$file; \
	done
	@bad='$(6)'; \
	if [ -n "$$bad" ]; then \
	    file=$${bad%%:*}; sed -e "$${bad#*:}" $(ECO2_NEW_RTL)/$$file > $(1)/new/$$file; \
	    [ $$(diff $(ECO2_NEW_RTL)/$$file $(1)/new/$$file | grep -c '^>') -eq 1 ] || \
	        { echo "eco2 equal: the bad input did not apply in $(1)"; rm -rf $(1)/new; }; \
	fi; \
	if [ -d $(1)/new ]; then \
	    sed -e "s|@MODE@|$(3)|" -e "s|@DEPTH@|$(4)|" -e "s|@ENGINE@|$(5)|" \
	        -e "s|@TOP@|$(or $(ECO2_TOP_$(2)),$(2))|g" -e "s|@DEFINES@|$(ECO2_DEFINES_$(2))|" \
	        -e "s|@FORMAL@|$(CURDIR)/tests/formal|" -e "s|@NEW@|$(abspath $(ECO2_NEW_RTL))|" \
	        -e "s|@MACROS@|$(notdir $(ECO2_MACROS_$(2)))|" -e "s|@PORTS@|$(notdir $(ECO2_PORTS_$(2)))|" \
	        -e "s|@OLD_FILES@|$(addprefix old/,$(ECO2_MODULES_$(2)))|" \
	        -e "s|@NEW_FILES@|$(addprefix new/,$(ECO2_MODULES_$(2)))|" \
	        tests/formal/eco2/equal.sby > $(1)/equal.sby; \
	    for file in $(abspath $(ECO2_MACROS_$(2)) $(ECO2_PORTS_$(2))); do echo "$$file" >> $(1)/equal.sby; done; \
	    for file in $(ECO2_MODULES_$(2)); do \
	        echo "old/$$file $(abspath $(1))/old/$$file" >> $(1)/equal.sby; \
	        echo "new/$$file $(abspath $(1))/new/$$file" >> $(1)/equal.sby; \
	    done; \
	    cd $(1) && /usr/bin/time -f "%e s" -o time.txt \
	        timeout $(call eco2_limit,$(1)) $(ECO2_FORMAL_PINNED) sby -f -d run equal.sby > sby.log 2>&1; \
	    echo "$(notdir $(1)): $$(grep -E 'DONE' sby.log | sed 's/^SBY [0-9:]* //' | tail -1), run time $$(tail -1 time.txt)"; \
	fi
endef

# $(call eco2_expect,FOLDER,NAME,STATUS). A time-out, an undecided proof or a
# missing status is named so, and fails.
define eco2_expect
	verdict=$$(cat $(1)/run/status 2>/dev/null); \
	if grep -qs "status 124" $(1)/time.txt; then verdict="timed out after $(call eco2_limit,$(1)) s"; fi; \
	case "$$verdict" in UNKNOWN*|ERROR*) verdict="undecided ($$verdict)" ;; esac; \
	echo "$(2): $${verdict:-no status}, $$(tail -1 $(1)/time.txt 2>/dev/null)"; \
	case "$$verdict" in $(3)*) ;; *) status=1 ;; esac
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ECO2_MITERS = history_equal context_equal regs_equal merge_equal $(addprefix rows_equal_,$(ECO2_ROWS)) back_equal
ECO2_BADS   = history context regs count merge rows back

.PHONY: check-eco2-equal check-eco2-formal eco2-equal-files $(addprefix eco2-prove-,$(ECO2_MITERS)) $(addprefix eco2-bad-,$(ECO2_BADS))

eco2-equal-files: $(ECO2)/design.json
	@for file in $(ECO2_FORMAL_FILES) $(ECO2_OLD_RTL)/npml.v $(ECO2_NEW_RTL)/npml.v; do \
	    test -f $$file || { echo "eco2 equal: missing $$file"; echo "FAIL: eco2 equal"; exit 1; }; \
	done

$(addprefix eco2-prove-,$(ECO2_MITERS)): eco2-prove-%: eco2-equal-files
	$(call eco2_run,$(ECO2_FORMAL_BUILD)/$*,$*,prove,$(word 1,$(ECO2_PROOF_$*)),$(wordlist 2,9,$(ECO2_PROOF_$*)),)

$(addprefix eco2-bad-,$(ECO2_BADS)): eco2-bad-%: eco2-equal-files
	$(call eco2_run,$(ECO2_FORMAL_BUILD)/bad_$*,$(ECO2_BAD_MITER_$*),bmc,$(ECO2_BAD_DEPTH),$(wordlist 2,9,$(ECO2_PROOF_$(ECO2_BAD_MITER_$*))),$(ECO2_BAD_$*))

# The runs are independent, so make -j3 spreads them over the CPU set. Every
# proof must pass and every bad input must be found.
check-eco2-equal: $(addprefix eco2-prove-,$(ECO2_MITERS)) $(addprefix eco2-bad-,$(ECO2_BADS))
	@status=0; \
	$(foreach miter,$(ECO2_MITERS),$(call eco2_expect,$(ECO2_FORMAL_BUILD)/$(miter),$(miter),PASS);) \
	$(foreach bad,$(ECO2_BADS),$(call eco2_expect,$(ECO2_FORMAL_BUILD)/bad_$(bad),bad input $(bad),FAIL);) \
	if [ $$status -eq 0 ]; then echo "PASS: eco2 equal"; else echo "FAIL: eco2 equal"; fi; \
	exit $$status

check-eco2-formal: check-eco2-equal
