# Formal check of the AXI4-Lite slave under a skewed core reset

AXI_SKEW := $(BUILD)/axi_reset_skew
AXI_SKEW_RTL := rtl/llc_pkg.sv rtl/llc_axi_slave.sv rtl/llc_registers.sv
AXI_SKEW_BAD := tests/cases/axi_reset_skew_bad
AXI_SKEW_MUTANTS := tests/cases/axi_reset_skew_mutants
AXI_SKEW_FROZEN := rtl/llc_pkg.sv $(AXI_SKEW_BAD)/llc_axi_slave.sv $(AXI_SKEW_BAD)/llc_registers.sv
AXI_SKEW_CHECK := env SKEW_JOBS=$(THREADS) scripts/axi_reset_skew.sh

axi-reset-skew:
	@$(AXI_SKEW_CHECK) $(AXI_SKEW)/mended $(AXI_SKEW_RTL)

# Proof that the check fails on the frozen slave and on mutants of the mended one
# The frozen slave must fail on the hang and on the mixed read word. With every flop seeing the reset at the same
# edge it must pass both, so that the failures are known to come from the skew. Each mutant changes one line of the
# mended slave and must fail on the property named beside it.
axi-reset-skew-fails:
	@echo "axi reset skew on the frozen slave and registers, which must fail"
	@mkdir -p $(AXI_SKEW)
	@scripts/expect_failures.sh $(AXI_SKEW_BAD)/expected_failures.txt $(AXI_SKEW)/frozen.log \
	  $(AXI_SKEW_CHECK) $(AXI_SKEW)/frozen $(AXI_SKEW_FROZEN)
	@echo "axi reset skew on the frozen slave with the reset reaching every flop at once"
	@status=0; SKEW_LATE=0 $(AXI_SKEW_CHECK) $(AXI_SKEW)/frozen_aligned $(AXI_SKEW_FROZEN) \
	  > $(AXI_SKEW)/frozen_aligned.log 2>&1 || status=$$?; \
	  test $$status -le 1 || { echo "axi reset skew: no verdict, see $(AXI_SKEW)/frozen_aligned.log"; exit 1; }; \
	  for key in $$(cat $(AXI_SKEW_BAD)/expected_failures.txt); do \
	    grep -q "^PASS $$key:" $(AXI_SKEW)/frozen_aligned.log || \
	      { echo "axi reset skew: $$key is not proved without skew, see $(AXI_SKEW)/frozen_aligned.log"; exit 1; }; \
	    echo "axi reset skew: $$key proved without skew"; \
	  done
	@for sed_file in $(sort $(wildcard $(AXI_SKEW_MUTANTS)/*.sed)); do \
	  mutant=$$(basename $$sed_file .sed); \
	  echo "axi reset skew on mutant $$mutant, which must fail"; \
	  mkdir -p $(AXI_SKEW)/$$mutant; \
	  sed -f $$sed_file rtl/llc_axi_slave.sv > $(AXI_SKEW)/$$mutant/llc_axi_slave.sv; \
	  test "$$(diff rtl/llc_axi_slave.sv $(AXI_SKEW)/$$mutant/llc_axi_slave.sv | grep -c '^<')" = 1 || \
	    { echo "axi reset skew: mutant $$mutant must change exactly one line"; exit 1; }; \
	  scripts/expect_failures.sh $(AXI_SKEW_MUTANTS)/$$mutant.txt $(AXI_SKEW)/$$mutant.log \
	    $(AXI_SKEW_CHECK) $(AXI_SKEW)/$$mutant/run rtl/llc_pkg.sv $(AXI_SKEW)/$$mutant/llc_axi_slave.sv \
	    rtl/llc_registers.sv || exit 1; \
	done

CI_STEPS += axi-reset-skew axi-reset-skew-fails

.PHONY: axi-reset-skew axi-reset-skew-fails
