# ----------------------------------------------------------------------------
# sat_clip.mk : STATUS.SAT check at the field and target limits
# ----------------------------------------------------------------------------

SAT_CLIP_DIR   = $(CHECKS)/sat_clip
SAT_CLIP_FILES = $(TESTS)/sat_clip_tb.sv $(BENCH_RTL) $(KIT_CELLS) $(BENCH_MODEL)

.PHONY: check-sat-clip

check-sat-clip:
	$(call need_files,$(SAT_CLIP_FILES) $(DESIGN),sat clip)
	@rm -rf $(SAT_CLIP_DIR) && mkdir -p $(SAT_CLIP_DIR)
	@$(CHECK_PINNED) $(call simulate,sat_clip_tb,$(SAT_CLIP_FILES)) \
	    > $(SAT_CLIP_DIR)/sat_clip.log 2>&1; \
	status=$$?; \
	grep '^sat_clip:' $(SAT_CLIP_DIR)/sat_clip.log; \
	if [ $$status -eq 0 ] && grep -q '^SAT CLIP PASS' $(SAT_CLIP_DIR)/sat_clip.log && \
	    ! grep -q 'SAT CLIP FAIL' $(SAT_CLIP_DIR)/sat_clip.log; then \
	    echo "PASS: sat clip"; \
	else \
	    tail -3 $(SAT_CLIP_DIR)/sat_clip.log; \
	    echo "FAIL: sat clip, log in $(SAT_CLIP_DIR)/sat_clip.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# The same bench on the final netlist
# ----------------------------------------------------------------------------

# As the power-up runs do, the netlist runs from a random two-state start,
# on a copy that names RVT cells throughout, since the kit models only those.
SAT_CLIP_NETLIST       ?= $(BUILD)/final/npml.v
SAT_CLIP_NETLIST_DIR    = $(SAT_CLIP_DIR)_netlist
SAT_CLIP_NETLIST_COPY   = $(SAT_CLIP_NETLIST_DIR)/netlist.v
SAT_CLIP_NETLIST_FILES  = $(TESTS)/sat_clip_tb.sv $(SAT_CLIP_NETLIST_COPY) $(SRAM_MODELS) $(KIT_CELLS) $(BENCH_MODEL)

.PHONY: check-sat-clip-netlist

check-sat-clip-netlist:
	$(call need_files,$(TESTS)/sat_clip_tb.sv $(SAT_CLIP_NETLIST) $(SRAM_MODELS) $(KIT_CELLS) $(BENCH_MODEL),sat clip netlist)
	@rm -rf $(SAT_CLIP_NETLIST_DIR) && mkdir -p $(SAT_CLIP_NETLIST_DIR)
	@sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' $(SAT_CLIP_NETLIST) > $(SAT_CLIP_NETLIST_COPY)
	@$(CHECK_PINNED) $(call simulate_activity_random,sat_clip_tb,$(SAT_CLIP_NETLIST_FILES),sat_clip_tb.dut,$(SAT_CLIP_NETLIST_DIR)/sat_clip.saif,$(TOP),1) \
	    > $(SAT_CLIP_NETLIST_DIR)/sat_clip.log 2>&1; \
	status=$$?; rm -f $(SAT_CLIP_NETLIST_DIR)/sat_clip.saif $(SAT_CLIP_NETLIST_COPY); \
	grep '^sat_clip:' $(SAT_CLIP_NETLIST_DIR)/sat_clip.log; \
	if [ $$status -eq 0 ] && grep -q '^SAT CLIP PASS' $(SAT_CLIP_NETLIST_DIR)/sat_clip.log && \
	    ! grep -q 'SAT CLIP FAIL' $(SAT_CLIP_NETLIST_DIR)/sat_clip.log; then \
	    echo "PASS: sat clip netlist $(SAT_CLIP_NETLIST)"; \
	else \
	    tail -3 $(SAT_CLIP_NETLIST_DIR)/sat_clip.log; \
	    echo "FAIL: sat clip netlist $(SAT_CLIP_NETLIST), log in $(SAT_CLIP_NETLIST_DIR)/sat_clip.log"; exit 1; \
	fi
