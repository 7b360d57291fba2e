# Flat timing across the hierarchy and the final layout's targets

FLAT_DIR = $(BUILD)/flat
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

# Source of the top
# FLAT_TOP=cts takes the top's netlist from the clock-tree database and estimates its wires from placement, for
# runs before the top is routed. The partitions always come from their final layouts.
FLAT_TOP ?= final
ifeq ($(FLAT_TOP),final)
flat_top_netlist = $(BUILD)/llc_slice/final.v
flat_top_spef = $(BUILD)/llc_slice/final.spef
flat_top_source = final layout
flat_top_inputs =
else ifeq ($(FLAT_TOP),cts)
flat_top_netlist = $(FLAT_DIR)/top_cts/llc_slice.v
flat_top_spef = $(FLAT_DIR)/top_cts/llc_slice.spef
flat_top_source = clock-tree stage with wires estimated from placement
flat_top_inputs = flat-top-estimate
else
$(error FLAT_TOP is final or cts, not $(FLAT_TOP))
endif

# Views of the flat design
# The partitions' final files are not prerequisites, so that a missing one fails the run instead of starting the
# partition's flow.
flat_macros = $(llc_bank_MACROS) $(llc_tag_MACROS)
flat_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(flat_macros),$(LEF_DIR)/$(macro).lef)
flat_libs = $(call corner_libs,$(KIT_CORNER_$(1))) $(foreach macro,$(flat_macros),$(LIB_DIR)/$(macro).lib)
flat_banks := u_bank0 u_bank1 u_bank2 u_bank3
flat_partition_spefs = $(foreach bank,$(flat_banks),$(bank)=$(BUILD)/llc_bank/final.spef) u_tag=$(BUILD)/llc_tag/final.spef
flat_summaries = $(foreach bank,$(flat_banks),$(bank)=$(BUILD)/llc_bank/reports/final_$(1)_$(2)_summary.txt) \
  u_tag=$(BUILD)/llc_tag/reports/final_$(1)_$(2)_summary.txt

# Environment of one run
# $(1) mode, $(2) corner, $(3) SDC, $(4) report folder
flat_env = FLAT_MODE=$(1) CORNER=$(2) SDC_FILE=$(3) REPORT_DIR=$(4) LEF_FILES="$(flat_lefs)" \
  LIB_FILES="$(call flat_libs,$(2))" TOP_NETLIST=$(flat_top_netlist) TOP_SPEF=$(flat_top_spef) \
  TOP_SOURCE="$(flat_top_source)" PARTITION_NETLISTS="$(BUILD)/llc_bank/final.v $(BUILD)/llc_tag/final.v" \
  PARTITION_SPEFS="$(flat_partition_spefs)" PARTITION_SUMMARIES="$(call flat_summaries,$(1),$(2))"

# Top netlist and estimated wires from the clock-tree stage
flat-top-estimate:
	@echo "flat timing: top netlist and estimated wires from $(BUILD)/llc_slice/cts.odb"
	@mkdir -p $(FLAT_DIR)/top_cts
	@ESTIMATE_DB=$(BUILD)/llc_slice/cts.odb ESTIMATE_DIR=$(FLAT_DIR)/top_cts PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES="$(call level_libs,llc_slice,slow)" $(PNR) scripts/flat_top_estimate.tcl \
	  > $(FLAT_DIR)/top_cts/estimate.log 2>&1 || { tail -n 20 $(FLAT_DIR)/top_cts/estimate.log; exit 1; }

# One mode at one corner
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(flat_top_inputs)
	@echo "flat timing: $(subst -, at ,$*), top from the $(flat_top_source)"
	@mkdir -p $(FLAT_DIR)/$*
	@env $(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),constraints/llc_slice.sdc,$(FLAT_DIR)/$*) \
	  $(PNR) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$*/flat_timing.log | grep -E '^(PASS|FAIL|flat_timing)'

# Every mode and corner, each in its own session
flat-timing:
	@passed=0; failed=0; \
	for run in $(FLAT_RUNS); do \
	  if $(MAKE) --no-print-directory flat-timing-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "flat timing: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Proof that the flat timing fails
# The faulty constraints shorten the clock, ask for 300 ps of hold and leave outputs free, and the tag partition's
# parasitics are left out. A second run names a netlist that does not exist.
flat_bad_case = tests/cases/flat_bad

flat-timing-fails: $(flat_top_inputs)
	@echo "flat timing on $(flat_bad_case), which must fail"
	@mkdir -p $(FLAT_DIR)/tests
	@scripts/expect_failures.sh $(flat_bad_case)/expected_failures.txt $(FLAT_DIR)/tests/flat_bad.log \
	  env $(call flat_env,func,slow,$(flat_bad_case)/llc_slice.sdc,$(FLAT_DIR)/tests/flat_bad) \
	  PARTITION_SPEFS="$(filter-out u_tag=%,$(flat_partition_spefs))" $(PNR) scripts/flat_timing.tcl
	@echo "flat timing with a missing netlist, which must stop"
	@status=0; env $(call flat_env,func,slow,constraints/llc_slice.sdc,$(FLAT_DIR)/tests/missing) \
	  TOP_NETLIST=$(FLAT_DIR)/tests/missing/llc_slice.v $(PNR) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/tests/missing.log 2>&1 || status=$$?; \
	if [ $$status -eq 2 ] && grep -q '^FAIL flat/func/slow/inputs: 1 missing' $(FLAT_DIR)/tests/missing.log; then \
	  echo "flat timing: stopped on the missing netlist with exit 2"; \
	else \
	  echo "flat timing: exit $$status on a missing netlist, see $(FLAT_DIR)/tests/missing.log"; exit 1; \
	fi

# Floorplan, channel and SLVT targets on each level's final layout
$(addprefix final-check-,$(LEVELS)): final-check-%:
	@echo "final layout check: $*"
	@mkdir -p $(FLAT_DIR)
	@$(call check_env,$*,$(BUILD)/$*/final.odb) $(PNR) scripts/check_floorplan.tcl 2>&1 | \
	  tee $(FLAT_DIR)/$*_final_check.log | grep -E '^(PASS|FAIL|OPEN|check_floorplan)'

final-check: $(addprefix final-check-,$(LEVELS))

# Figures of the flat and final layout tables
# The tables in the documents are taken from this output, which reads the reports of the last runs of flat-timing
# and final-check.
flat-tables:
	@FLAT_DIR=$(FLAT_DIR) tclsh scripts/flat_tables.tcl

.PHONY: flat-timing flat-timing-fails flat-top-estimate final-check flat-tables \
  $(addprefix flat-timing-,$(FLAT_RUNS)) $(addprefix final-check-,$(LEVELS))
