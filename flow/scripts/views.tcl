# Partition views

# Drop the driving cells, which the top's own drivers replace
set ::env(PARTITION_VIEW) 1
set source $::env(VIEW_SOURCE)
set design_input $::env(RESULTS)/$source.odb
if {$source eq "final"} {
  set clock_tree_built 1
}
source flow/scripts/open.tcl
set corner $::env(CORNER)
set views $results/views
file mkdir $views

# Time on the wires of the source stage
# The routed partition has its built tree and extracted wires, the placed one an ideal clock and estimates.
if {$source eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef
} else {
  estimate_parasitics -placement
}

# Write the timing model of this corner
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "views: timing model of $level at the $corner corner, from the $source stage"

# Write the abstract once
# The tool hook keeps the pin detail at the partition's edge, which the top's router needs.
if {$corner eq "slow"} {
  set ::abstract_file $views/$level.lef
  set hook $::env(HOOKS_DIR)/abstract.tcl
  if {[file exists $hook]} {
    source $hook
  } else {
    write_abstract_lef -bloat_occupied_layers $::abstract_file
  }
  if {[info exists ::abstract_edge]} {
    source flow/scripts/abstract_pins.tcl
    abstract_pins $::abstract_file $::abstract_edge
  }
  puts "views: abstract of $level"
}
