# Model of the AXI4-Lite slave under a skewed core reset

set out $::env(SKEW_OUT)
set rtl $::env(SKEW_RTL)
set skew_option [expr {$::env(SKEW_LATE) ? "" : "--no-skew"}]

# Read the slave and registers without their own assertions
# The front end stops at the implication in the slave's owes_response, so the harness states it again.
yosys read_slang --ignore-assertions --no-implicit-memories {*}$rtl tb/axi_reset_skew_dut.sv --top axi_reset_skew_dut
yosys hierarchy -check -top axi_reset_skew_dut
yosys proc
yosys flatten
yosys opt_clean

# Split the logic into single-bit gates and flops
yosys techmap
yosys opt_clean
yosys check -assert
yosys write_json $out/dut.json

# Give each flop bit on the core reset its own copy of it
puts [exec python3 scripts/axi_reset_skew.py $out/dut.json $out/dut_skewed.json $out/skewed_flops.txt \
  --top axi_reset_skew_dut --clock clock --reset core_rst_n {*}$skew_option]

# Add the harness
yosys design -reset
yosys read_json $out/dut_skewed.json
yosys read_slang rtl/llc_pkg.sv tb/axi_reset_skew_tb.sv --top axi_reset_skew_tb
yosys hierarchy -check -top axi_reset_skew_tb
yosys proc
yosys flatten
yosys opt_clean
yosys check -assert
yosys write_rtlil $out/model.il
