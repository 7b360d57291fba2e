# Metal stage final layout

set design_input $::env(RESULTS)/metal_imported.odb
set clock_tree_built 1
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check the spliced wiring against the rules
# The routed nets were routed beside the held ones, so this finds any fault of the splice itself.
detailed_route -check_only -output_drc $reports/metal_final_drc.rpt -verbose 0
set violations 0
if {[file exists $reports/metal_final_drc.rpt]} {
  set handle [open $reports/metal_final_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "metal: $violations violations in the final layout"
set opens [check_wiring]
puts "metal: $opens wiring faults in the final layout"

# Save the final layout, netlist and parasitics
write_db $results/final.odb
write_verilog $results/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef

# Report at both corners on the extracted wires
# The timer sees the extraction only once it is read back.
read_spef $results/final.spef
set stage final
source flow/scripts/report.tcl
set summary [open $reports/final_summary.txt a]
puts $summary "final_violations $violations"
puts $summary "wiring_faults $opens"
close $summary
if {$violations > 0 || $opens > 0} {
  error "metal: the final layout has $violations violations and $opens wiring faults"
}
