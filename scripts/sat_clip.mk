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
