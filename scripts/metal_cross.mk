# Cross runs of revisions ECO and C

# The bench of revision C runs on the RTL of revisions ECO and C, built for either revision: the registers run, which
# ends with the error log cases (a) to (d), and the ecc run. A pair of one revision must pass both. A mixed pair must
# fail on each of the four cases. Revision C's bench and RTL come from make metal-sources, and the ECO RTL from make
# eco-sources.
METAL_SOURCES ?= $(BUILD)/metal
METAL_CROSS := $(BUILD)/metal_cross
METAL_CROSS_RUNS := registers ecc
METAL_PAIRS := eco-eco eco-c c-eco c-c
METAL_CASES := a b c d

# $(1) pair, named RTL revision then bench revision
metal_cross_rtl = $(if $(filter c-%,$(1)),$(METAL_SOURCES)/rtl,$(ECO_SOURCES)/rtl)
metal_cross_define = +define+LLC_REVISION_ECO$(if $(filter %-c,$(1)), +define+LLC_REVISION_C)
metal_cross_matched = $(filter eco-eco c-c,$(1))

$(addprefix metal-cross-,$(METAL_PAIRS)): metal-cross-%: eco-sources metal-sources
	@echo "metal-cross: $* (RTL revision, bench revision)"
	@rm -rf $(METAL_CROSS)/$*
	@mkdir -p $(METAL_CROSS)/$*
	@cp -a $(call metal_cross_rtl,$*) $(METAL_CROSS)/$*/rtl
	@cp -a $(METAL_SOURCES)/tb $(METAL_CROSS)/$*/tb
	@status=0; BENCH_BUILD=$(abspath $(METAL_CROSS)/$*/obj) BENCH_JOBS=$(THREADS) \
	  BENCH_FLAGS="$(call metal_cross_define,$*)" $(METAL_CROSS)/$*/tb/run_bench.sh $(METAL_CROSS_RUNS) \
	  > $(METAL_CROSS)/$*/runs.log 2>&1 || status=$$?; echo "slice bench: exit $$status"; cat $(METAL_CROSS)/$*/runs.log
	@cd $(METAL_CROSS)/$*; \
	  verdict=pass; \
	  for run in $(METAL_CROSS_RUNS); do \
	    ls obj/test=$$run,*.log > /dev/null 2>&1 || { echo "metal-cross: $* has no log of the $$run run"; verdict=fail; }; \
	  done; \
	  if [ -n "$(call metal_cross_matched,$*)" ]; then \
	    for run in $(METAL_CROSS_RUNS); do \
	      for log in obj/test=$$run,*.log; do \
	        if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q -e 'BENCH ERROR' -e '%Error' $$log; then \
	          echo "metal-cross: $* fails in $$log, but a pair of one revision must pass"; verdict=fail; \
	        fi; \
	      done; \
	    done; \
	  else \
	    for label in $(METAL_CASES); do \
	      grep "BENCH ERROR" obj/test=registers,*.log | grep -q -F "error log ($$label)" || \
	        { echo "metal-cross: $* does not fail on the error log case $$label"; verdict=fail; }; \
	    done; \
	  fi; \
	  echo "metal-cross: $* $$verdict"; \
	  [ $$verdict = pass ]

metal-cross:
	@failed=""; \
	for step in $(addprefix metal-cross-,$(METAL_PAIRS)); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "metal-cross: failed:$${failed:- none}"; \
	test -z "$$failed"

.PHONY: metal-cross $(addprefix metal-cross-,$(METAL_PAIRS))
