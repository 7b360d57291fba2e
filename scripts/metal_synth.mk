# Synthesis of revision C

# Patched top
# The top of revision C is synthesized with the settings of revision ECO on the copy in $(METAL_SOURCES), over the
# partition views of revision ECO (the tag partition's ECO views and the base banks).
METAL_DIR := $(BUILD)/llc_slice_metal
METAL_SOURCES_TARGET ?= metal-sources

metal_rtl = $(patsubst rtl/%,$(METAL_SOURCES)/rtl/%,$(wildcard $(llc_slice_RTL)))
metal_synth_env = $(call eco_synth_env,llc_slice) OUT_DIR=$(METAL_DIR) RTL_FILES="$(metal_rtl)"

$(eval $(call stamp_rule,llc_slice_metal,synth,$(metal_rtl) $(call level_sdc,llc_slice) tools/synth.tcl \
  $(call eco_partition_views,llc_slice),$(SYNTH_VERSION) $(metal_synth_env)))

$(METAL_DIR)/synth.v: $(METAL_DIR)/synth.stamp
	$(call run_step,llc_slice_metal,synth,env $(metal_synth_env) THREADS=$(THREADS) $(SYNTH))

# Registers whose next state differs from revision ECO, and the cone that reaches them
# The cone is cut at nets of the routed top of revision ECO, which the metal stage starts from.
$(METAL_DIR)/reports/metal_registers.txt: $(METAL_DIR)/synth.v $(call eco_dir,llc_slice)/synth.v \
  $(call eco_dir,llc_slice)/final.v flow/eco/cones.py
	@mkdir -p $(METAL_DIR)/reports
	$(call run_step,llc_slice_metal,cones,$(PYTHON_EXE) flow/eco/cones.py --base $(call eco_dir,llc_slice)/synth.v \
	  --layout $(call eco_dir,llc_slice)/final.v --new $< --top llc_slice --patch $(METAL_DIR)/reports/metal_cones.tcl \
	  --report $@ --libs $(call corner_libs,SS) $(call eco_paths,$(call macro_libs,llc_slice,slow)))
	@grep -E '^(changed_endpoints|new_registers|copied_gates|inverters|check_mismatches) ' $@

# The patched sources are made in a make call of their own, so that the synthesis sees the files that it writes.
llc_slice-metal-synth:
	$(if $(METAL_SOURCES_TARGET),$(MAKE) --no-print-directory $(METAL_SOURCES_TARGET))
	$(MAKE) --no-print-directory $(METAL_DIR)/synth.v

llc_slice-metal-cones: llc_slice-metal-synth
	$(MAKE) --no-print-directory $(METAL_DIR)/reports/metal_registers.txt

.PHONY: llc_slice-metal-synth llc_slice-metal-cones
