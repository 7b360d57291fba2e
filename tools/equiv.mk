# Equivalence of the placed partitions to their RTL

EQCHECK_TOOL := eqcheck
EQCHECK_WALL_S := 600
eqcheck_dir = $(BUILD)/eqcheck/$(1)
eqcheck_libs = $(call corner_libs,SS) $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)
comma := ,
yaml_list = [$(subst $(eval) ,$(comma) ,$(strip $(foreach item,$(1),'$(item)')))]

# Write the job
# Registers are free, since synthesis may merge or copy them. A failure that signoff/pending lists under
# equiv/LEVEL is reported as open and does not stop the run. The scan enable is held low, and the scan outputs
# are taken off both sides, because the chains exist only in the layout. The tool refuses inputs in its own folder
# and paths through a link, so it runs in the real folder with its inputs one folder below.
define eqcheck_job
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/place.v', 'ref/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: $(call yaml_list,$(call eqcheck_libs,$(1)))
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
budget_wall_s: $(EQCHECK_WALL_S)
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef

$(foreach level,$(PARTITIONS),$(eval equiv-$(level): $(BUILD)/$(level)/place.odb))
$(addprefix equiv-,$(PARTITIONS)): equiv-%:
	@echo "eqcheck: placed $* against its RTL"
	@rm -rf $(call eqcheck_dir,$*)/ref $(call eqcheck_dir,$*)/net $(call eqcheck_dir,$*)/*.log
	@mkdir -p $(call eqcheck_dir,$*)/ref $(call eqcheck_dir,$*)/net
	@NET_DB=$(BUILD)/$*/place.odb NET_OUT=$(call eqcheck_dir,$*)/net/place.v \
	  $(PNR) tools/eqcheck_netlist.tcl > $(call eqcheck_dir,$*)/net.log 2>&1
	@$(SYNTH_TOOL) ref --top $* $(addprefix --lib ,$(call eqcheck_libs,$*)) --remove-port scan_out \
	  --findings $(call eqcheck_dir,$*)/ref/findings.txt -o $(call eqcheck_dir,$*)/ref/ref.v \
	  $(wildcard $($*_RTL)) > $(call eqcheck_dir,$*)/ref.log 2>&1
	$(shell mkdir -p $(call eqcheck_dir,$*))$(file > $(call eqcheck_dir,$*)/job.yaml,$(call eqcheck_job,$*))
	@cd $$(realpath $(call eqcheck_dir,$*)) && { status=0; $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; }; \
	  grep -m1 "Verdict" run.log || tail -n 5 run.log; \
	  echo "eqcheck: $* exit $$status"; \
	  if grep -q "^equiv/$* " $(CURDIR)/signoff/pending; then \
	    if [ $$status -eq 0 ]; then echo "eqcheck: $* passes, so its row in signoff/pending must go"; exit 1; fi; \
	    echo "eqcheck: $* is open, as signoff/pending lists it: $$(grep "^equiv/$* " $(CURDIR)/signoff/pending | cut -d' ' -f2-)"; \
	  else exit $$status; fi

.PHONY: $(addprefix equiv-,$(PARTITIONS))

# Proof that the job fails on a wrong netlist
# The bank's first AND2 becomes an OR2 in a copy of its placed netlist, and the tool must answer not equivalent.
equiv-fails: equiv-llc_bank
	@echo "eqcheck: placed llc_bank with one gate changed, which must fail"
	@rm -rf $(call eqcheck_dir,llc_bank_bad)
	@cp -r $(call eqcheck_dir,llc_bank) $(call eqcheck_dir,llc_bank_bad)
	@sed -i '0,/ AND2x2_ASAP7_75t_\([LRS]*\) /s// OR2x2_ASAP7_75t_\1 /' $(call eqcheck_dir,llc_bank_bad)/net/place.v
	@! cmp -s $(call eqcheck_dir,llc_bank)/net/place.v $(call eqcheck_dir,llc_bank_bad)/net/place.v
	@cd $$(realpath $(call eqcheck_dir,llc_bank_bad)) && { status=0; $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; }; \
	  grep -m1 "Verdict" run.log || tail -n 5 run.log; \
	  if [ $$status -eq 1 ]; then echo "eqcheck: the changed netlist is not equivalent, as it must be"; \
	  else echo "eqcheck: exit $$status on the changed netlist, where 1 was due"; exit 1; fi

.PHONY: equiv-fails
