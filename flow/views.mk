# ----------------------------------------------------------------------------
# views.mk : hand-off views placed and timed in a top
# ----------------------------------------------------------------------------

VIEWS          = $(BUILD)/views
VIEWS_CORNERS ?= SS FF
VIEWS_LIMIT   ?= 3
VIEWS_ENV      = FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(BUILD)) HANDOFF_DIR=$(abspath $(HANDOFF)) \
                 VIEWS_DIR=$(abspath $(VIEWS)) THREADS=$(THREADS) SDC_FILE=$(abspath $(SDC))
VIEWS_INPUTS   = $(FINAL)/npml.odb $(HANDOFF)/npml.spef $(HANDOFF)/npml.lef \
                 $(addprefix $(HANDOFF)/npml_,$(addsuffix .lib,ss ff))

# One session a corner for the flat layout and one for the top, since two
# corners in one session mix their clock-to-output times.
define views_session
	$(VIEWS_ENV) VIEWS_CORNER=$(2) $(PINNED) $(LAYOUT) scripts/$(1).tcl > $(VIEWS)/$(1)_$(2).log 2>&1 || \
	    { tail -20 $(VIEWS)/$(1)_$(2).log; echo "FAIL: views, $(1) $(2), log in $(VIEWS)/$(1)_$(2).log"; exit 1; }

endef

.PHONY: check-views
check-views:
	$(call need_files,$(VIEWS_INPUTS),views)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,flat_ports,$(corner))$(call views_session,top_views,$(corner)))
	@python3 scripts/check_views.py --folder $(VIEWS) --lef $(HANDOFF)/npml.lef --kit-lefs $(KIT_LEFS) \
	    --signal-layers $(call kit_list,pin_layer_h) $(call kit_list,pin_layer_v) \
	    --supply-layer $(call kit_list,supply_pin_layer) --top-layer $(call kit_list,top_layer) \
	    --corners $(VIEWS_CORNERS) --tolerance $(VIEWS_LIMIT) > $(VIEWS)/views.rpt; \
	status=$$?; cat $(VIEWS)/views.rpt; exit $$status
