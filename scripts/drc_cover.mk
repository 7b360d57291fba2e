# DRC window coverage

# Proof that the coverage script fails on bad clips
drc-windows-fails:
	@echo "drc windows on bad clips, which must fail"
	@rm -rf $(BUILD)/tests/drc_windows_bad
	@$(PYTHON_EXE) tests/cases/drc_windows_bad/clips.py $(BUILD)/tests/drc_windows_bad
	@scripts/expect_failures.sh tests/cases/drc_windows_bad/expected_failures.txt $(BUILD)/tests/drc_windows_bad.log \
	  $(PYTHON_EXE) scripts/drc_windows.py --def llc_bank=tests/cases/drc_windows_bad/llc_bank.def \
	  --complete llc_bank $(foreach case,good none empty level grid,llc_bank:$(case)=$(BUILD)/tests/drc_windows_bad/$(case))

CI_STEPS += drc-windows-fails

.PHONY: drc-windows-fails
