# Fast-corner paths of the top's divided clock, with one or two corners loaded
#
# The make rule runs this once in the routing stage's environment (slow and fast corners) and once with the fast
# corner alone, on the top's final layout and SPEF, so that the two logs can be compared line by line. It reports
# the hold path into one AXI4-Lite slave register, launched and captured by clk_axi behind the divider's clock
# gate, and the input path from div_phase into the divider.

set design_input $::env(RESULTS)/final.odb
set clock_tree_built 1
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# With one corner loaded it is the only one, and has no name
set corner {}
if {[info exists ::env(FAST_LIB_FILES)]} {
  set corner {-corner fast}
}

foreach {register pin} {u_axi.read_data[22]$_DFFE_PP_ D u_divider.gate_enable$_DFF_P_ D} {
  set pins [get_pins "$register/$pin"]
  if {[llength $pins] != 1} {
    error "latency_probe: no pin $register/$pin in the top's final layout"
  }
  puts "latency_probe: hold at the fast corner into $register/$pin"
  report_checks -to $pins -path_delay min {*}$corner -format full_clock_expanded
}
