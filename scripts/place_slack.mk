# Setup slack of the placed top

# The top's placement must come within 5% of the core period of meeting setup. A larger miss is taken as a fault
# of the placement, not left to the repairs of the later stages.
PLACE_SLACK_PERIOD_PS := 1250
PLACE_SLACK_SHARE_PCT := 5
place_slack_env = SLACK_LEVEL=llc_slice SLACK_PERIOD_PS=$(PLACE_SLACK_PERIOD_PS) \
  SLACK_SHARE_PCT=$(PLACE_SLACK_SHARE_PCT)

place-slack-llc_slice: $(BUILD)/llc_slice/place.odb
	@$(place_slack_env) SLACK_SUMMARY=$(BUILD)/llc_slice/reports/place_summary.txt tclsh scripts/place_slack.tcl

# Proof that the check fails on a placement that misses
place-slack-fails:
	@echo "place slack check on tests/cases/place_slack_bad, which must fail"
	@mkdir -p $(BUILD)/tests
	@scripts/expect_failures.sh tests/cases/place_slack_bad/expected_failures.txt $(BUILD)/tests/place_slack_bad.log \
	  env $(place_slack_env) SLACK_SUMMARY=tests/cases/place_slack_bad/place_summary.txt tclsh scripts/place_slack.tcl

.PHONY: place-slack-llc_slice place-slack-fails
