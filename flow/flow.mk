# ----------------------------------------------------------------------------
# flow.mk : synthesis and layout targets of npml
# ----------------------------------------------------------------------------

TOP          ?= npml
CONDITIONS   ?= 16
PARAMETERS   ?= CONDITIONS=$(CONDITIONS)
BUILD        ?= build/npml
DESIGN       ?= design.json
SDC          ?= constraints/npml.sdc
THREADS      ?= 8
CPUS         ?= 0-7
PINNED        = taskset -c $(CPUS)

# Macros enter synthesis as their Liberty cells, so their models stay out.
RTL          ?= $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(DESIGN)"))["files"] if "/macros/" not in f))'))

# Kit files, as the layout settings name them
kit_list      = $(shell printf 'source flow/settings.tcl\nputs $$%s\n' $(1) | FLOW_HOME=$(FLOW_HOME) tclsh)
SLOW_LIBS    := $(call kit_list,slow_libs)
KIT_LEFS     := $(call kit_list,tech_lef) $(call kit_list,cell_lefs) $(call kit_list,macro_lefs)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs or settings changes, and
# never for a file date alone: each stamp is rewritten only when its sum moves.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/synth/npml.sum: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl,$(TOP) $(PARAMETERS) $(SLOW_LIBS))

$(BUILD)/synth/npml.v: $(BUILD)/synth/npml.sum
	@rm -rf $(BUILD)/synth/stages
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_RTL="$(RTL)" SYNTH_LEF="$(KIT_LEFS)" SYNTH_LIB="$(SLOW_LIBS)" \
	SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=/opt/signoff NPML_MODE=layout \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(BUILD)/synth/stages SYNTH_REPORTS=$(BUILD)/synth/reports \
	$(PINNED) $(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own.
LAYOUT_ENV    = FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(BUILD)) THREADS=$(THREADS) \
                SDC_FILE=$(abspath $(SDC)) NPML_MODE=layout \
                LAYOUT_OPTIONS=$(abspath $(LAYOUT_OPTIONS))

define run_stage
	$(LAYOUT_ENV) $(PINNED) $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(or $(2),$(1)).log 2>&1 || { tail -30 $(BUILD)/$(or $(2),$(1)).log; exit 1; }
endef

STAGE_COMMON  = flow/settings.tcl flow/open.tcl $(SDC) $(LAYOUT_OPTIONS)

$(BUILD)/floorplan.sum: $(BUILD)/synth/npml.v FORCE
	$(call stamp,$(BUILD)/synth/npml.v flow/floorplan.tcl $(STAGE_COMMON))
$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_stage,floorplan)

$(BUILD)/grid.sum: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.odb flow/grid.tcl $(STAGE_COMMON))
$(BUILD)/2_grid.odb: $(BUILD)/grid.sum
	$(call run_stage,grid)

$(BUILD)/scan_replace.sum: $(BUILD)/2_grid.odb FORCE
	$(call stamp,$(BUILD)/2_grid.odb flow/scan_replace.tcl $(STAGE_COMMON))
$(BUILD)/3_scan.odb: $(BUILD)/scan_replace.sum
	$(call run_stage,scan_replace)

$(BUILD)/place_global.sum: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(BUILD)/3_scan.odb flow/place_global.tcl $(STAGE_COMMON))
$(BUILD)/4_global.odb: $(BUILD)/place_global.sum
	$(call run_stage,place_global)

$(BUILD)/scan_stitch.sum: $(BUILD)/4_global.odb FORCE
	$(call stamp,$(BUILD)/4_global.odb flow/scan_stitch.tcl $(STAGE_COMMON))
$(BUILD)/5_stitch.odb: $(BUILD)/scan_stitch.sum
	$(call run_stage,scan_stitch)

$(BUILD)/place_detail.sum: $(BUILD)/5_stitch.odb FORCE
	$(call stamp,$(BUILD)/5_stitch.odb flow/place_detail.tcl $(STAGE_COMMON))
$(BUILD)/6_placed.odb $(BUILD)/placed.def &: $(BUILD)/place_detail.sum
	$(call run_stage,place_detail)

# Netlists of the placed design, in full and without the scan outputs
$(BUILD)/placed.v $(BUILD)/placed_func.v &: $(BUILD)/6_placed.odb flow/netlist.tcl flow/settings.tcl
	$(call run_stage,netlist)

# ----------------------------------------------------------------------------
# Clock tree and routing stages
# ----------------------------------------------------------------------------

TREE_COMMON   = flow/clocks.tcl $(STAGE_COMMON)

$(BUILD)/cts.sum: $(BUILD)/6_placed.odb FORCE
	$(call stamp,$(BUILD)/6_placed.odb flow/cts.tcl $(TREE_COMMON))
$(BUILD)/7_cts.odb: $(BUILD)/cts.sum
	$(call run_stage,cts)

$(BUILD)/grt.sum: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$(BUILD)/7_cts.odb flow/grt.tcl $(TREE_COMMON))
$(BUILD)/8_grt.odb: $(BUILD)/grt.sum
	$(call run_stage,grt)

$(BUILD)/route.sum: $(BUILD)/8_grt.odb FORCE
	$(call stamp,$(BUILD)/8_grt.odb flow/route.tcl $(TREE_COMMON))
$(BUILD)/9_route.odb: $(BUILD)/route.sum
	$(call run_stage,route)

$(BUILD)/eco.sum: $(BUILD)/9_route.odb FORCE
	$(call stamp,$(BUILD)/9_route.odb flow/eco.tcl $(TREE_COMMON))
$(BUILD)/10_eco.odb: $(BUILD)/eco.sum
	$(call run_stage,eco)

FINAL         = $(BUILD)/final

$(BUILD)/final.sum: $(BUILD)/10_eco.odb FORCE
	$(call stamp,$(BUILD)/10_eco.odb flow/final.tcl $(TREE_COMMON))
$(FINAL)/npml.odb $(FINAL)/npml.def $(FINAL)/npml.v &: $(BUILD)/final.sum
	$(call run_stage,final)

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# KLayout reads the LEF paths of its technology file relative to the DEF, so
# the file is made beside the DEF, from the kit's own.
STREAM_TECH  := $(call kit_list,stream_tech)
STREAM_CELLS := $(call kit_list,stream_cells)
STREAM_EMPTY := $(call kit_list,stream_empty)

$(BUILD)/gds.sum: $(FINAL)/npml.def FORCE
	$(call stamp,$(FINAL)/npml.def $(STREAM_TECH) $(STREAM_CELLS) $(KIT_LEFS) flow/settings.tcl)
$(FINAL)/npml.gds: $(BUILD)/gds.sum
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(STREAM_TECH) \
	    --output $(FINAL)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(FINAL)
	GDS_ALLOW_EMPTY='$(STREAM_EMPTY)' $(PINNED) klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(FINAL)/npml.def -rd in_files="$(STREAM_CELLS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(FINAL)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || { rm -f $@; tail -20 $(BUILD)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF         = $(BUILD)/handoff
HANDOFF_LIMITS ?= signoff/npml.limits.toml

# One session of flow/handoff.tcl: $(call handoff_step,LOG,VIEWS,ENVIRONMENT[,TOOL]).
# A view that is missing or empty fails the step, and a failed step leaves none.
define handoff_step
	@rm -f $(2)
	( $(3) HANDOFF_LIMITS=$(abspath $(HANDOFF_LIMITS)) $(LAYOUT_ENV) $(PINNED) $(or $(4),$(LAYOUT)) flow/handoff.tcl \
	    > $(BUILD)/$(1).log 2>&1 ) || { tail -30 $(BUILD)/$(1).log; rm -f $(2); exit 1; }
	@for view in $(2); do \
	    test -s $$view || { echo "handoff: $$view missing or empty"; rm -f $(2); exit 1; }; \
	done
endef

$(BUILD)/handoff.sum: $(FINAL)/npml.odb $(FINAL)/npml.def FORCE
	$(call stamp,$(FINAL)/npml.odb $(FINAL)/npml.def flow/handoff.tcl flow/settings.tcl $(SDC) $(HANDOFF_LIMITS),$(EXTRACT))

$(HANDOFF)/npml.lef: $(BUILD)/handoff.sum
	$(call handoff_step,handoff_abstract,$@,HANDOFF_VIEW=abstract)

# The SPEF is extracted from the DEF as the sign-off extracts it.
$(HANDOFF)/npml.spef: $(BUILD)/handoff.sum
	$(call handoff_step,handoff_parasitics,$@,HANDOFF_VIEW=parasitics,$(EXTRACT))

$(HANDOFF)/npml.sdc: $(BUILD)/handoff.sum $(HANDOFF)/npml.spef
	$(call handoff_step,handoff_sdc,$@,HANDOFF_VIEW=constraints)

$(HANDOFF)/npml_ss.lib: $(BUILD)/handoff.sum $(HANDOFF)/npml.spef
	$(call handoff_step,handoff_ss,$@,HANDOFF_VIEW=model HANDOFF_CORNER=SS)

$(HANDOFF)/npml_ff.lib: $(BUILD)/handoff.sum $(HANDOFF)/npml.spef
	$(call handoff_step,handoff_ff,$@,HANDOFF_VIEW=model HANDOFF_CORNER=FF)

# The bench's workload run on the final netlist, the run that the sign-off's
# power check reads, gives the activity of the IR report. The kit models its
# RVT cells alone, so a copy of the netlist names RVT cells throughout.
WORKLOAD       = $(BUILD)/workload
BENCH_FILES   := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))'))
WORKLOAD_ARGS ?= +test=workload +period_ns=1.0
WORKLOAD_SIMULATE ?= simulate_activity

$(WORKLOAD)/npml.saif: $(FINAL)/npml.v $(BENCH_FILES) $(DESIGN)
	@mkdir -p $(@D) && rm -f $@ $@.new
	@sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' $< > $(WORKLOAD)/netlist.v
	@$(PINNED) $(call $(WORKLOAD_SIMULATE),npml_tb,$(BENCH_FILES) $(WORKLOAD)/netlist.v $(KIT_CELLS) $(SRAM_MODELS),npml_tb.dut,$@.new,$(TOP),1) \
	    $(WORKLOAD_ARGS) > $(WORKLOAD)/workload.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(WORKLOAD)/workload.log && test -s $@.new; then \
	    mv $@.new $@; \
	else \
	    tail -5 $(WORKLOAD)/workload.log; rm -f $@.new; echo "handoff: workload run failed, log in $(WORKLOAD)/workload.log"; exit 1; \
	fi

$(HANDOFF)/npml_ir.rpt: $(BUILD)/handoff.sum $(HANDOFF)/npml.spef $(WORKLOAD)/npml.saif
	$(call handoff_step,handoff_ir,$@,HANDOFF_VIEW=ir HANDOFF_ACTIVITY=$(abspath $(WORKLOAD)/npml.saif))

$(HANDOFF)/npml.v: $(FINAL)/npml.v
	@mkdir -p $(@D)
	cp $< $@.new && test -s $@.new && mv $@.new $@ || { rm -f $@.new; echo "handoff: no netlist in $<"; exit 1; }

$(HANDOFF)/npml.gds: $(FINAL)/npml.gds
	@mkdir -p $(@D)
	cp $< $@.new && test -s $@.new && mv $@.new $@ || { rm -f $@.new; echo "handoff: no GDS in $<"; exit 1; }

# Vt mix of the final cells by count and area, judged by count in scripts/check_vt.tcl
$(HANDOFF)/npml_vt.rpt: $(FINAL)/npml.def scripts/check_vt.tcl flow/settings.tcl
	@mkdir -p $(@D) && rm -f $@
	@FLOW_DIR=$(CURDIR)/flow DEF=$(abspath $(FINAL)/npml.def) $(PINNED) openroad -no_splash -exit \
	    scripts/check_vt.tcl > $(BUILD)/handoff_vt.log 2>&1; \
	status=$$?; \
	{ echo "Vt mix of npml, final layout (DEF sha256 $$(sha256sum $(FINAL)/npml.def | cut -c1-16))"; echo; \
	  grep -E '^(vt:|pass|FAIL|PASS)' $(BUILD)/handoff_vt.log; } > $@.new; \
	if [ $$status -eq 0 ] && grep -q '^PASS: vt mix' $@.new; then \
	    mv $@.new $@; cat $@; \
	else \
	    tail -5 $(BUILD)/handoff_vt.log; rm -f $@.new; echo "handoff: no passing Vt report, log in $(BUILD)/handoff_vt.log"; exit 1; \
	fi

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,npml.gds npml.lef npml_ss.lib npml_ff.lib npml.spef npml.v npml.sdc \
                    npml_vt.rpt npml_ir.rpt)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

$(BUILD)/placed.png: $(BUILD)/placed.def flow/image.tcl
	BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(CURDIR)/flow QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1 || { tail -20 $(BUILD)/image.log; exit 1; }

$(BUILD)/routed.png: $(FINAL)/npml.def flow/image.tcl
	BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(CURDIR)/flow QT_QPA_PLATFORM=offscreen \
	DEF=$(abspath $(FINAL)/npml.def) IMAGE=$(abspath $@) \
	openroad -no_splash -exit flow/image.tcl > $(BUILD)/routed_image.log 2>&1 || { tail -20 $(BUILD)/routed_image.log; exit 1; }

.PHONY: synth floorplan grid scan place_global stitch place netlist image check-floorplan
.PHONY: cts grt route eco final gds images layout

synth:        $(BUILD)/synth/npml.v
floorplan:    $(BUILD)/1_floorplan.odb
grid:         $(BUILD)/2_grid.odb
scan:         $(BUILD)/3_scan.odb
place_global: $(BUILD)/4_global.odb
stitch:       $(BUILD)/5_stitch.odb
place:        $(BUILD)/6_placed.odb $(BUILD)/placed.def
netlist:      $(BUILD)/placed.v $(BUILD)/placed_func.v
image:        $(BUILD)/placed.png
cts:          $(BUILD)/7_cts.odb
grt:          $(BUILD)/8_grt.odb
route:        $(BUILD)/9_route.odb
eco:          $(BUILD)/10_eco.odb
final:        $(FINAL)/npml.odb $(FINAL)/npml.def $(FINAL)/npml.v
gds:          $(FINAL)/npml.gds
images:       $(BUILD)/placed.png $(BUILD)/routed.png
layout:       final gds images

# The floorplan and scan targets, held against the placed design
check-floorplan: $(BUILD)/placed.def
	BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(CURDIR)/flow DEF=$(abspath $(BUILD)/placed.def) \
	openroad -no_splash -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# Committed pictures at 0.25 um a pixel, made from the build by this target.
.PHONY: doc-images
doc-images: $(BUILD)/placed.def $(FINAL)/npml.def flow/image.tcl
	@mkdir -p doc/images
	BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(CURDIR)/flow QT_QPA_PLATFORM=offscreen RESOLUTION=0.25 \
	DEF=$(abspath $(BUILD)/placed.def) IMAGE=$(CURDIR)/doc/images/npml_placed.png \
	openroad -no_splash -exit flow/image.tcl > $(BUILD)/doc_images.log 2>&1
	BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(CURDIR)/flow QT_QPA_PLATFORM=offscreen RESOLUTION=0.25 \
	DEF=$(abspath $(FINAL)/npml.def) IMAGE=$(CURDIR)/doc/images/npml_routed.png \
	openroad -no_splash -exit flow/image.tcl >> $(BUILD)/doc_images.log 2>&1
