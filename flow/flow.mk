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
                SDC_FILE=$(abspath $(SDC)) NPML_MODE=layout

define run_stage
	$(LAYOUT_ENV) $(PINNED) $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }
endef

STAGE_COMMON  = flow/settings.tcl flow/open.tcl $(SDC)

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
# Picture and checks
# ----------------------------------------------------------------------------

$(BUILD)/placed.png: $(BUILD)/placed.def flow/image.tcl
	BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(CURDIR)/flow QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1 || { tail -20 $(BUILD)/image.log; exit 1; }

.PHONY: synth floorplan grid scan place_global stitch place netlist image check-floorplan

synth:        $(BUILD)/synth/npml.v
floorplan:    $(BUILD)/1_floorplan.odb
grid:         $(BUILD)/2_grid.odb
scan:         $(BUILD)/3_scan.odb
place_global: $(BUILD)/4_global.odb
stitch:       $(BUILD)/5_stitch.odb
place:        $(BUILD)/6_placed.odb $(BUILD)/placed.def
netlist:      $(BUILD)/placed.v $(BUILD)/placed_func.v
image:        $(BUILD)/placed.png

# The floorplan and scan targets, held against the placed design
check-floorplan: $(BUILD)/placed.def
	BUILD_DIR=$(abspath $(BUILD)) FLOW_DIR=$(CURDIR)/flow DEF=$(abspath $(BUILD)/placed.def) \
	openroad -no_splash -exit scripts/check_floorplan.tcl
