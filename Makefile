# LLC slice implementation

# Settings
BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff
SYNTH_EFFORT ?= high
SLVT_MAX_PCT := 35
SCAN_MAX_LENGTH := 1000

PARTITIONS := llc_bank llc_tag
LEVELS := $(PARTITIONS) llc_slice
STAGES := synth floorplan grid place views
PARTITION_STAGES := cts route final
CORNERS := slow typical fast
MODES := func shift

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

include tools/tools.mk
include $(wildcard $(addprefix flow/,$(addsuffix /config.mk,$(LEVELS))))

# Picture tools
# The viewer draws the layout, and the picture is cut to eight colours to keep it small in the documents. Labels
# and highlights need the viewer's GUI, which runs offscreen.
VIEWER := openroad -no_init -no_splash -threads $(THREADS) -exit
GUI_VIEWER := openroad -gui -no_init -no_splash -threads $(THREADS) -exit

# Script of the routed picture
# A level with partitions is drawn as a labelled strip of partitions and regions, with the SRAMs placed from the
# partitions' own routed layouts. The others are drawn with every layer.
# $(1) level
routed_picture_script = $(if $($(1)_PARTITIONS),flow/scripts/picture_strip.tcl,flow/scripts/picture.tcl)
routed_picture_viewer = $(if $($(1)_PARTITIONS),$(GUI_VIEWER),$(VIEWER))
routed_picture_inputs = $(call routed_picture_script,$(1)) $(if $($(1)_PARTITIONS),flow/scripts/picture_colours.py) \
  $(call partition_defs,$(1))

# Partition layouts and SRAM views of the strip picture
# $(1) level
partition_defs = $(foreach part,$($(1)_PARTITIONS),$(call level_dir,$(part))/final.def)
partition_macro_lefs = $(foreach part,$($(1)_PARTITIONS),$(foreach macro,$($(part)_MACROS),$(LEF_DIR)/$(macro).lef))

# Kit views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := LVT RVT SLVT
VT_TAGS := L R SL
corner_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
KIT_CORNER_slow := SS
KIT_CORNER_typical := TT
KIT_CORNER_fast := FF
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON_EXE ?= /opt/eda/bin/python3
PORT_BUFFER := BUFx3_ASAP7_75t_SL
FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# Barred cells
# The *xp* and *x1p* cells are too weak for these loads and crowd the pins. DFFHQx4 and DFFLQx4 have no scan
# twin, the scan flops are swapped in by script, and clock gates come only from the RTL wrapper.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*
DONT_USE_PNR := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

# Level files
# $(1) level, $(2) corner
level_dir = $(BUILD)/$(1)
level_sdc = constraints/$(1).sdc
macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(foreach part,$($(1)_PARTITIONS),$(BUILD)/$(part)/views/$(part)_$(2).lib)
level_libs = $(call corner_libs,$(KIT_CORNER_$(2))) $(call macro_libs,$(1),$(2))
level_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef) \
  $(foreach part,$($(1)_PARTITIONS),$(BUILD)/$(part)/views/$(part).lef)
level_views = $(call level_dir,$(1))/views/$(1).lef $(foreach corner,$(CORNERS),$(call level_dir,$(1))/views/$(1)_$(corner).lib)

# Environment of the synthesis step
# $(1) level
synth_env = LEVEL=$(1) OUT_DIR=$(call level_dir,$(1)) RTL_FILES="$(wildcard $($(1)_RTL))" \
  SDC_FILE=$(call level_sdc,$(1)) SDC_HELPER_DIR=$(SDC_HELPER_DIR) LIB_FILES="$(call corner_libs,SS)" \
  MACRO_LIB_FILES="$(call macro_libs,$(1),slow)" LEF_FILES="$(call level_lefs,$(1))" \
  DONT_USE="$(DONT_USE_SYNTH)" SLVT_MAX_PCT=$(SLVT_MAX_PCT) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  BLACKBOXES="$($(1)_BLACKBOXES)" $($(1)_synth)

# Environment of the layout steps
# $(1) level, $(2) stage, $(3) corner
pnr_env = LEVEL=$(1) LEVEL_DIR=flow/$(1) RESULTS=$(call level_dir,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(3) \
  SDC_FILE=$(call level_sdc,$(1)) LEF_FILES="$(call level_lefs,$(1))" LIB_FILES="$(call level_libs,$(1),$(3))" \
  DONT_USE="$(DONT_USE_PNR)" SLVT_MAX_PCT=$(SLVT_MAX_PCT) SCAN_CHAINS=$(or $($(1)_SCAN_CHAINS),0) \
  SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) SCAN_LONG_CHAINS="$($(1)_SCAN_LONG_CHAINS)" PORT_BUFFER=$(PORT_BUFFER) \
  HOOKS_DIR=$(HOOKS_DIR) $($(1)_$(2))

# Environment of the stages after placement, which repair hold at the fast corner too
# $(1) level, $(2) stage
routed_env = $(call pnr_env,$(1),$(2),slow) FAST_LIB_FILES="$(call level_libs,$(1),fast)" FILL_CELLS="$(FILL_CELLS)"

# Run one step with its log
# $(1) level, $(2) step, $(3) command
define run_step
	@echo "$(1): $(2)"
	@mkdir -p $(call level_dir,$(1))/logs
	@$(3) > $(call level_dir,$(1))/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(call level_dir,$(1))/logs/$(2).log; echo "$(1): $(2) failed, see $(call level_dir,$(1))/logs/$(2).log"; exit 1; }
endef

# Stamp of a stage's inputs
# $(1) level, $(2) stage, $(3) input files, $(4) settings text
define stamp_rule
$(call level_dir,$(1))/$(2).stamp: $(3) FORCE
	@flow/scripts/stamp.sh $$@ '$(4)' $(3)
endef

# Source of the partition views
# The top takes its partitions' views from their routed layouts, so the partitions are routed first. CI sets
# VIEW_STAGE=place, which stops them at placement. Both write the same files, so a change of setting rebuilds the
# views and the top.
VIEW_STAGE ?= final
view_source = $(if $(filter $(1),$(PARTITIONS)),$(VIEW_STAGE),place)
view_inputs = $(call level_dir,$(1))/$(call view_source,$(1)).odb \
  $(if $(filter final,$(call view_source,$(1))),$(call level_dir,$(1))/final.spef)

# Timing model of one corner
# $(1) level, $(2) corner
define view_rule
$(call level_dir,$(1))/views/$(1)_$(2).lib: $(call level_dir,$(1))/views.stamp
	$$(call run_step,$(1),views_$(2),env $(call pnr_env,$(1),views,$(2)) VIEW_SOURCE=$(call view_source,$(1)) \
	  $(PNR) flow/scripts/views.tcl)
endef

# Rules of one level
# $(1) level
define level_rules
$(1)-synth: $(call level_dir,$(1))/synth.v
$(1)-floorplan: $(call level_dir,$(1))/floorplan.odb
$(1)-grid: $(call level_dir,$(1))/grid.odb
$(1)-place: $(call level_dir,$(1))/place.odb
$(1)-views: $(call level_views,$(1))
$(1)-picture: $(call level_dir,$(1))/images/place.png
$(1): $(1)-place $(1)-views
.PHONY: $(1) $(addprefix $(1)-,$(STAGES) picture clean)

# Synthesis
$(call stamp_rule,$(1),synth,$(wildcard $($(1)_RTL)) $(call level_sdc,$(1)) tools/synth.tcl \
  $(foreach part,$($(1)_PARTITIONS),$(call level_views,$(part))),$(SYNTH_VERSION) $(call synth_env,$(1)))
$(call level_dir,$(1))/synth.v: $(call level_dir,$(1))/synth.stamp
	$$(call run_step,$(1),synth,env $(call synth_env,$(1)) THREADS=$(THREADS) $(SYNTH))

# Floorplan, pins and scan flops
# The floorplan is the stage that reads the partitions' abstracts into the database.
$(call stamp_rule,$(1),floorplan,$(call level_dir,$(1))/synth.v $(call level_sdc,$(1)) \
  $(foreach part,$($(1)_PARTITIONS),$(call level_dir,$(part))/views/$(part).lef) flow/scripts/floorplan.tcl \
  flow/scripts/open.tcl flow/scripts/outline.tcl flow/scripts/scan_swap.tcl flow/scripts/straps.tcl \
  flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl,\
  $(PNR_VERSION) $(call pnr_env,$(1),floorplan,slow))
$(call level_dir,$(1))/floorplan.odb: $(call level_dir,$(1))/floorplan.stamp
	$$(call run_step,$(1),floorplan,env $(call pnr_env,$(1),floorplan,slow) $(PNR) flow/scripts/floorplan.tcl)

# Power grid
$(call stamp_rule,$(1),grid,$(call level_dir,$(1))/floorplan.odb flow/scripts/grid.tcl flow/scripts/open.tcl \
  flow/scripts/partition_pdn.tcl flow/scripts/straps.tcl flow/$(1)/pdn.tcl,\
  $(PNR_VERSION) $(call pnr_env,$(1),grid,slow))
$(call level_dir,$(1))/grid.odb: $(call level_dir,$(1))/grid.stamp
	$$(call run_step,$(1),grid,env $(call pnr_env,$(1),grid,slow) $(PNR) flow/scripts/grid.tcl)

# Placement, scan chains and design repair
$(call stamp_rule,$(1),place,$(call level_dir,$(1))/grid.odb $(call level_sdc,$(1)) flow/scripts/place.tcl \
  flow/scripts/open.tcl flow/scripts/scan_stitch.tcl flow/scripts/port_buffers.tcl flow/scripts/report.tcl \
  flow/scripts/spares.tcl flow/scripts/spare_ties.tcl $(wildcard $(HOOKS_DIR)/*.tcl),\
  $(PNR_VERSION) $(call pnr_env,$(1),place,slow))
$(call level_dir,$(1))/place.odb: $(call level_dir,$(1))/place.stamp
	$$(call run_step,$(1),place,env $(call pnr_env,$(1),place,slow) $(PNR) flow/scripts/place.tcl)

# Views for the level above
$(call stamp_rule,$(1),views,$(call view_inputs,$(1)) $(call level_sdc,$(1)) flow/scripts/views.tcl \
  flow/scripts/open.tcl flow/scripts/abstract_pins.tcl $(wildcard $(HOOKS_DIR)/abstract.tcl) $(foreach corner,$(CORNERS),$(call level_libs,$(1),$(corner))),\
  $(PNR_VERSION) $(call pnr_env,$(1),views,slow) VIEW_SOURCE=$(call view_source,$(1)))
$(call level_dir,$(1))/views/$(1).lef: $(call level_dir,$(1))/views/$(1)_slow.lib
	@test -f $$@ || { echo "$(1): the slow view session wrote no abstract, remove $$< and rerun"; exit 1; }
$(foreach corner,$(CORNERS),$(call view_rule,$(1),$(corner))
)

# Layout picture
$(call level_dir,$(1))/images/place.png: $(call level_dir,$(1))/place.odb flow/scripts/picture.tcl
	$$(call run_step,$(1),picture,env LEVEL=$(1) RESULTS=$(call level_dir,$(1)) STAGE=place \
	  PICTURE_RESOLUTION=$(or $($(1)_PICTURE_RESOLUTION),0.2) LEF_FILES="$(call level_lefs,$(1))" \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) flow/scripts/picture.tcl)
	$$(call run_step,$(1),picture_colours,pngquant --force --speed 1 --output $$@ 8 $$@)

$(1)-clean:
	rm -rf $(call level_dir,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Timer of the final reports
# The final timing runs in OpenROAD, whose timer sign-off uses. The layout tool's own timer takes an output delay
# from the early clock arrival at its reference pin, where OpenROAD takes the late one, and times gate inputs that
# share a signal as switching together, so it read the partitions' slack well below sign-off's.
TIMER := openroad -no_init -no_splash -threads $(THREADS) -exit

# Sequential libraries of the final timing
# The kit's clock gates pass the falling clock edge under a condition on ENA and SE. With SE held at 1 in scan
# shift, OpenROAD then leaves the gated registers untimed, so the final timing reads a copy without that condition.
TIMING_LIB_DIR := $(BUILD)/timing_libs
ICG_ARC_CONDITION := when : "(ENA) + (!ENA \* SE)";
timing_libs = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(TIMING_LIB_DIR)/asap7sc7p5t_SEQ_%,$(1))

$(TIMING_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;/$(ICG_ARC_CONDITION)/d;}' $< > $@
	@gates=$$(grep -c 'cell (ICG' $< || true); \
	  dropped=$$(( $$(grep -c '$(ICG_ARC_CONDITION)' $< || true) - $$(grep -c '$(ICG_ARC_CONDITION)' $@ || true) )); \
	  echo "timing: $(@F) without the arc condition of $$dropped clock gates"; \
	  test $$gates -gt 0 -a $$dropped -eq $$gates || { echo "timing: $(@F) has $$gates clock gates"; rm -f $@; exit 1; }

# Final timing of one mode and corner
# $(1) level, $(2) mode, $(3) corner
define timing_rule
$(call level_dir,$(1))/reports/final_$(2)_$(3)_summary.txt: $(call level_dir,$(1))/final.def flow/scripts/timing.tcl \
  flow/scripts/report.tcl $(call level_sdc,$(1)) \
  $(filter $(TIMING_LIB_DIR)/%,$(call timing_libs,$(call corner_libs,$(KIT_CORNER_$(3)))))
	$$(call run_step,$(1),timing_$(2)_$(3),env $(call pnr_env,$(1),views,$(3)) SIGNOFF_MODE=$(2) \
	  LIB_FILES="$(call timing_libs,$(call level_libs,$(1),$(3)))" $(TIMER) flow/scripts/timing.tcl)
endef

# Stages after placement
# $(1) level
define routed_rules
$(1)-cts: $(call level_dir,$(1))/cts.odb
$(1)-route: $(call level_dir,$(1))/route.odb
$(1)-final: $(call level_dir,$(1))/final.gds $(foreach mode,$(MODES),$(foreach corner,slow fast,\
  $(call level_dir,$(1))/reports/final_$(mode)_$(corner)_summary.txt))
$(1)-routed-picture: $(call level_dir,$(1))/images/final.png
.PHONY: $(addprefix $(1)-,$(PARTITION_STAGES) routed-picture)

# Clock tree, timing and hold repair
$(call stamp_rule,$(1),cts,$(call level_dir,$(1))/place.odb $(call level_sdc,$(1)) flow/scripts/cts.tcl \
  flow/scripts/open.tcl flow/scripts/scan_leaf_stitch.tcl flow/scripts/scan_enable.tcl flow/scripts/port_buffers.tcl \
  flow/scripts/report.tcl $(wildcard $(HOOKS_DIR)/*.tcl),\
  $(PNR_VERSION) $(call routed_env,$(1),cts))
$(call level_dir,$(1))/cts.odb: $(call level_dir,$(1))/cts.stamp
	$$(call run_step,$(1),cts,env $(call routed_env,$(1),cts) $(PNR) flow/scripts/cts.tcl)

# Global and detailed routing
$(call stamp_rule,$(1),route,$(call level_dir,$(1))/cts.odb $(call level_sdc,$(1)) flow/scripts/route.tcl \
  flow/scripts/open.tcl flow/scripts/scan_enable.tcl flow/scripts/port_buffers.tcl flow/scripts/report.tcl \
  $(wildcard $(HOOKS_DIR)/*.tcl),\
  $(PNR_VERSION) $(call routed_env,$(1),route))
$(call level_dir,$(1))/route.odb: $(call level_dir,$(1))/route.stamp
	$$(call run_step,$(1),route,env $(call routed_env,$(1),route) $(PNR) flow/scripts/route.tcl)

# Fill, final layout and parasitics
$(call stamp_rule,$(1),final,$(call level_dir,$(1))/route.odb $(call level_sdc,$(1)) flow/scripts/final.tcl \
  flow/scripts/open.tcl flow/scripts/report.tcl $(wildcard $(HOOKS_DIR)/*.tcl),\
  $(PNR_VERSION) $(call routed_env,$(1),final))
$(call level_dir,$(1))/final.odb: $(call level_dir,$(1))/final.stamp
	$$(call run_step,$(1),final,env $(call routed_env,$(1),final) $(PNR) flow/scripts/final.tcl)
# A recipe makes make read the files' new dates, so that a new final stage also redoes the GDS and picture.
$(call level_dir,$(1))/final.def $(call level_dir,$(1))/final.v $(call level_dir,$(1))/final.spef: \
  $(call level_dir,$(1))/final.odb
	@test -f $$@

# GDS from the kit's cell layouts and the partitions' own GDS
# The kit ships no layout of its SRAMs, so they stay empty cells that sign-off reads as black boxes.
$(call level_dir,$(1))/final.gds: $(call level_dir,$(1))/final.def flow/scripts/gds.py $(call partition_gds,$(1))
	$$(call run_step,$(1),gds,$(PYTHON_EXE) flow/scripts/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --def $$< --top $(1) --lef $(call level_lefs,$(1)) --gds $(CELL_GDS) $(call partition_gds,$(1)) \
	  --allow-empty 'fakeram.*' --out $$@)

$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call timing_rule,$(1),$(mode),$(corner))
))

# Layout picture of the routed level
$(call level_dir,$(1))/images/final.png: $(call level_dir,$(1))/final.def $(call routed_picture_inputs,$(1))
	$$(call run_step,$(1),routed_picture,env LEVEL=$(1) RESULTS=$(call level_dir,$(1)) STAGE=final \
	  PICTURE_RESOLUTION=$(or $($(1)_PICTURE_RESOLUTION),0.2) LEF_FILES="$(call level_lefs,$(1))" \
	  PARTITION_DEFS="$(call partition_defs,$(1))" MACRO_LEF_FILES="$(call partition_macro_lefs,$(1))" \
	  PYTHON_EXE=$(PYTHON_EXE) QT_QPA_PLATFORM=offscreen $(call routed_picture_viewer,$(1)) \
	  $(call routed_picture_script,$(1)))
	$$(call run_step,$(1),routed_picture_colours,pngquant --force --speed 1 --output $$@ 8 $$@)
endef

partition_gds = $(foreach part,$($(1)_PARTITIONS),$(call level_dir,$(part))/final.gds)

$(foreach level,$(LEVELS),$(eval $(call routed_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(level): $(level)-final))

# Whole flow
all: $(LEVELS)
$(foreach stage,$(STAGES) picture,$(eval $(stage): $(addsuffix -$(stage),$(LEVELS))))
$(foreach stage,$(PARTITION_STAGES) routed-picture,$(eval $(stage): $(addsuffix -$(stage),$(PARTITIONS))))

# Protocol models
model:
	bash models/run.sh

clean: $(addsuffix -clean,$(LEVELS))

FORCE:
.PHONY: all model clean FORCE $(STAGES) $(PARTITION_STAGES) picture routed-picture

# Checks, early sign-off and CI
include flow/llc_slice/top.mk

# Own sign-off scripts, one make include each
include $(sort $(wildcard scripts/*.mk))
