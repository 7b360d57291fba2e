# Patched sources of revision ECO

ECO_SOURCES ?= $(BUILD)/eco
ECO_PATCHES := eco/llc_tag.patch eco/llc_slice.patch eco/bench.patch
ECO_BASE_FILES = $(sort $(filter-out %/models,$(wildcard rtl/* tb/* tb/models/*)))

# Stamp of the base files and the patches
$(ECO_SOURCES).stamp: $(ECO_BASE_FILES) $(ECO_PATCHES) FORCE
	@flow/scripts/stamp.sh $@ 'eco sources' $(ECO_BASE_FILES) $(ECO_PATCHES)

# Copy rtl/ and tb/ and apply patches
# The copy is made beside the old one and moved in place only once every patch applies without fuzz, so a failed
# patch leaves no half-patched sources behind.
# $(1) folder of the copy, $(2) step name, $(3) patches in order
define patched_sources
	@echo "$(2): copying rtl/ and tb/ to $(1)"
	@rm -rf $(1).new
	@mkdir -p $(1).new
	@cp -a rtl tb $(1).new/
	@for patch in $(3); do \
	  echo "$(2): applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1).new \
	    < $$patch > $(1).new/$$(basename $$patch).log 2>&1 || \
	    { cat $(1).new/$$(basename $$patch).log; \
	      echo "$(2): $$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	@rm -f $(1).new/*.patch.log
	@rm -rf $(1)
	@mv $(1).new $(1)
	@touch $(1)/patched
endef

$(ECO_SOURCES)/patched: $(ECO_SOURCES).stamp
	$(call patched_sources,$(ECO_SOURCES),eco-sources,$(ECO_PATCHES))

eco-sources: $(ECO_SOURCES)/patched

# Patched sources of revision C
# Revision C is revision ECO with change c, so its copy takes the ECO patches first. The bench patch of revision C
# joins them once it exists, and until then the copy holds the bench of revision ECO.
METAL_SOURCES ?= $(BUILD)/metal
METAL_BENCH_PATCH := eco/bench_metal.patch
METAL_PATCHES = $(ECO_PATCHES) eco/metal.patch $(wildcard $(METAL_BENCH_PATCH))

$(METAL_SOURCES).stamp: $(ECO_BASE_FILES) $(METAL_PATCHES) FORCE
	@flow/scripts/stamp.sh $@ 'metal sources' $(ECO_BASE_FILES) $(METAL_PATCHES)

$(METAL_SOURCES)/patched: $(METAL_SOURCES).stamp
	$(if $(wildcard $(METAL_BENCH_PATCH)),,@echo "metal-sources: no $(METAL_BENCH_PATCH) yet, the bench stays that of revision ECO")
	$(call patched_sources,$(METAL_SOURCES),metal-sources,$(METAL_PATCHES))

metal-sources: $(METAL_SOURCES)/patched

# Cross runs of the revisions
# The ECO bench runs on the base and the ECO RTL, built for either revision: the slice bench's ordering run through
# the bench runner, and the scheduler bench's fill priority runs. A pair of the same revision must pass. A mixed pair
# must fail on the prefetch victim and on the fill priority, and the ECO RTL must hit the scheduler's cover of a reset
# after five lost cycles. Every build uses --coverage-user, since Verilator runs a cover's action only then.
ECO_CROSS := $(BUILD)/eco_cross
ECO_CROSS_RUNS := ordering
ECO_SCHEDULER_RUNS := priority reset slot alternate
ECO_PAIRS := base-base base-eco eco-base eco-eco
ECO_COVER := COVER scheduler: core reset with the bank [0-3] fill after five lost cycles
ECO_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --coverage-user

# $(1) pair, named RTL revision then bench revision
eco_cross_rtl = $(if $(filter eco-%,$(1)),$(ECO_SOURCES)/rtl,rtl)
eco_cross_define = $(if $(filter %-eco,$(1)),+define+LLC_REVISION_ECO)
eco_cross_matched = $(filter base-base eco-eco,$(1))

# Build and run the scheduler bench of one folder
# Each run starts in that folder, where a build with --coverage-user writes its coverage.dat.
# $(1) folder with rtl/ and tb/, $(2) Verilator options, $(3) runs
define eco_scheduler_runs
	@$(ECO_VERILATOR) --top-module llc_scheduler_tb --build-jobs $(THREADS) -Mdir $(1)/scheduler -o llc_scheduler_tb \
	  $(2) $(1)/rtl/llc_pkg.sv $(1)/rtl/llc_scheduler.sv $(1)/tb/llc_scheduler_tb.sv > $(1)/scheduler_build.log 2>&1 || \
	  { tail -n 20 $(1)/scheduler_build.log; echo "eco-cross: the scheduler bench does not build in $(1)"; exit 1; }
	@for test in $(3); do \
	  status=0; (cd $(1) && timeout 60 scheduler/llc_scheduler_tb +test=$$test > scheduler_$$test.log 2>&1) || status=$$?; \
	  echo "scheduler bench $$test: exit $$status, $$(grep -v '^- ' $(1)/scheduler_$$test.log | tail -n 1)"; \
	done
endef

$(addprefix eco-cross-,$(ECO_PAIRS)): eco-cross-%: eco-sources
	@echo "eco-cross: $* (RTL revision, bench revision)"
	@rm -rf $(ECO_CROSS)/$*
	@mkdir -p $(ECO_CROSS)/$*
	@cp -a $(call eco_cross_rtl,$*) $(ECO_CROSS)/$*/rtl
	@cp -a $(ECO_SOURCES)/tb $(ECO_CROSS)/$*/tb
	@status=0; BENCH_BUILD=$(abspath $(ECO_CROSS)/$*/obj) BENCH_JOBS=$(THREADS) \
	  BENCH_FLAGS="--coverage-user $(call eco_cross_define,$*)" $(ECO_CROSS)/$*/tb/run_bench.sh $(ECO_CROSS_RUNS) \
	  > $(ECO_CROSS)/$*/runs.log 2>&1 || status=$$?; echo "slice bench: exit $$status"; cat $(ECO_CROSS)/$*/runs.log
	$(call eco_scheduler_runs,$(ECO_CROSS)/$*,$(call eco_cross_define,$*),$(ECO_SCHEDULER_RUNS))
	@cd $(ECO_CROSS)/$*; \
	  slice_logs="$(addprefix obj/test=,$(addsuffix *.log,$(ECO_CROSS_RUNS)))"; \
	  scheduler_logs="$(addprefix scheduler_,$(addsuffix .log,$(ECO_SCHEDULER_RUNS)))"; \
	  verdict=pass; \
	  if [ -n "$(call eco_cross_matched,$*)" ]; then \
	    for log in $$slice_logs $$scheduler_logs; do \
	      if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q -e 'BENCH ERROR' -e '%Error' $$log; then \
	        echo "eco-cross: $* fails in $$log, but a pair of one revision must pass"; verdict=fail; \
	      fi; \
	    done; \
	  else \
	    grep -q "BENCH ERROR.*prefetch victim:" $$slice_logs || \
	      { echo "eco-cross: $* does not fail on the prefetch victim"; verdict=fail; }; \
	    grep -q "BENCH ERROR.*fill priority:" $$slice_logs $$scheduler_logs || \
	      { echo "eco-cross: $* does not fail on the fill priority"; verdict=fail; }; \
	  fi; \
	  if [ "$(filter eco-%,$*)" ]; then \
	    grep -q "$(ECO_COVER)" $$slice_logs $$scheduler_logs || \
	      { echo "eco-cross: $* never reaches a reset after five lost cycles"; verdict=fail; }; \
	  fi; \
	  echo "eco-cross: $* $$verdict"; \
	  [ $$verdict = pass ]

# Assertions of the patched scheduler on bad inputs
# Two FILLs at once must trip one_fill. A scheduler that never holds the other banks must trip ninth_cycle, and one
# whose count is not cleared by the grant must trip count_clears. A scheduler that holds a bank only when its timer is
# 0, which is what a hold placed after the count-down does, must trip ninth_cycle when two banks take hits in turn.
ECO_BAD := $(ECO_CROSS)/assertions

eco-assertions: eco-sources
	@echo "eco-assertions: the patched scheduler's assertions on bad inputs"
	@rm -rf $(ECO_BAD)
	@failed=""; \
	for entry in "two_fills|one_fill|two_fills|" \
	  "hold_never_set|ninth_cycle|priority|s/assign hold_bank\[b\] = .*/assign hold_bank[b] = 1'b0;/" \
	  "count_kept|count_clears|priority|s/if (!rst_n || !fill_request\[b\] || grant\[b\]) begin/if (!rst_n || !fill_request[b]) begin/" \
	  "hold_after_count|ninth_cycle|alternate|s/end else if (hold_bank\[b\] \&\& timer\[b\] <= 2'd1) begin/end else if (hold_bank[b] \&\& timer[b] == 2'd0) begin/"; do \
	  IFS='|' read -r name label test edit <<< "$$entry"; \
	  dir=$(ECO_BAD)/$$name; \
	  mkdir -p $$dir/rtl; \
	  cp -a $(ECO_SOURCES)/tb $$dir/tb; \
	  cp $(ECO_SOURCES)/rtl/llc_pkg.sv $$dir/rtl/; \
	  if [ -n "$$edit" ]; then \
	    sed "$$edit" $(ECO_SOURCES)/rtl/llc_scheduler.sv > $$dir/rtl/llc_scheduler.sv; \
	    cmp -s $$dir/rtl/llc_scheduler.sv $(ECO_SOURCES)/rtl/llc_scheduler.sv && \
	      { echo "eco-assertions: $$name changes nothing in the scheduler"; failed="$$failed $$name"; continue; }; \
	  else \
	    cp $(ECO_SOURCES)/rtl/llc_scheduler.sv $$dir/rtl/; \
	  fi; \
	  $(ECO_VERILATOR) --top-module llc_scheduler_tb --build-jobs $(THREADS) -Mdir $$dir/scheduler -o llc_scheduler_tb \
	    +define+LLC_REVISION_ECO $$dir/rtl/llc_pkg.sv $$dir/rtl/llc_scheduler.sv $$dir/tb/llc_scheduler_tb.sv \
	    > $$dir/build.log 2>&1 || { echo "eco-assertions: $$name does not build"; failed="$$failed $$name"; continue; }; \
	  status=0; (cd $$dir && timeout 60 scheduler/llc_scheduler_tb +test=$$test > run.log 2>&1) || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "Assertion failed in .*\.$$label:" $$dir/run.log; then \
	    echo "CAUGHT  $$name by $$label"; \
	  else \
	    echo "MISSED  $$name (exit $$status), see $$dir/run.log"; failed="$$failed $$name"; \
	  fi; \
	done; \
	echo "eco-assertions: missed:$${failed:- none}"; \
	test -z "$$failed"

eco-cross:
	@failed=""; \
	for step in $(addprefix eco-cross-,$(ECO_PAIRS)) eco-assertions; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "eco-cross: failed:$${failed:- none}"; \
	test -z "$$failed"

.PHONY: eco-sources metal-sources eco-cross eco-assertions $(addprefix eco-cross-,$(ECO_PAIRS))
