# Divided clock with one or two corners loaded
# The top's final layout is timed at the fast corner in the routing stage's environment, which loads the slow and
# the fast corner, and with the fast corner alone. The logs go to build/checks/, and the run record of final timing
# against sign-off compares them. The final layout is not a prerequisite, so that a missing one fails the run.

LATENCY_DIR = $(BUILD)/checks

latency-probe:
	@mkdir -p $(LATENCY_DIR)
	@echo "latency probe: llc_slice, slow and fast loaded"
	@env $(call routed_env,llc_slice,route) $(PNR) scripts/latency_probe.tcl > $(LATENCY_DIR)/latency_probe_two.log 2>&1 || \
	  { tail -n 20 $(LATENCY_DIR)/latency_probe_two.log; exit 1; }
	@echo "latency probe: llc_slice, fast alone"
	@env $(call pnr_env,llc_slice,route,fast) $(PNR) scripts/latency_probe.tcl > $(LATENCY_DIR)/latency_probe_one.log 2>&1 || \
	  { tail -n 20 $(LATENCY_DIR)/latency_probe_one.log; exit 1; }
	@grep -h "slack (" $(LATENCY_DIR)/latency_probe_two.log $(LATENCY_DIR)/latency_probe_one.log

.PHONY: latency-probe
