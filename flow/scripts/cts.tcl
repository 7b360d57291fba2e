# Clock tree stage

set design_input $::env(RESULTS)/place.odb
source flow/scripts/open.tcl
set block [ord::get_db_block]

# Free the spare flops for the tree builder and the stitch
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+_[0-9]+$} [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
  }
}

# Build the tree
# The SRAM clock pins are sinks of the register tree. The builder gives each its own leaf buffer and balances it
# with the registers, so no macro tree clocks them early.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFER) -root_buf $::env(CLOCK_BUFFER) \
  -max_skew $::env(MAX_SKEW) -max_slew $::env(MAX_CLOCK_SLEW)

# Stitch the scan chains again by clock leaf
# Placement stitched them by location, before the tree existed, so consecutive flops sat on different leaves and
# most hops needed hold buffers. In the order of a walk of the tree, only the hops between leaves can.
if {$::env(SCAN_CHAINS) > 0} {
  source flow/scripts/scan_leaf_stitch.tcl
}

# Buffer the scan enable
source flow/scripts/scan_enable.tcl

# Keep the spare flops from repair again
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Time against the built tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_skew > $reports/cts_skew.txt

# List the SRAM clock pins and the gated nets with their arrivals
set listing [open $reports/cts_sinks.txt w]
foreach pin [get_pins -hierarchical *u_macro/clk] {
  puts $listing [format "sram %s late %.1f early %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}
foreach pin [get_pins -hierarchical */GCLK] {
  set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  set net [get_full_name [get_nets -of_objects $pin]]
  puts $listing [format "gate %s net %s loads %d" [get_full_name $pin] $net $loads]
}
close $listing

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Pad hold with delay cells
# The delay cells are barred elsewhere because they drive long wires badly, and are freed for hold repair alone.
if {[info exists ::env(HOLD_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_repair_options
set_dont_use $::env(DONT_USE)

# Buffer the inputs that repair left bare
source flow/scripts/port_buffers.tcl

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report at both corners
estimate_parasitics -placement
set stage cts
source flow/scripts/report.tcl
run_hook cts

# Save the stage
write_db $results/cts.odb
