# ECO stage

set design_input $::env(BASE_RESULTS)/final.odb
set clock_tree_built 1
source flow/scripts/open.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source flow/eco/edit.tcl

# Record the base layout
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set base_cells [$inst getName] [cell_state $inst]
  }
}
puts "eco: base layout of $level from $design_input, [dict size $base_cells] cells"

# Take out the fill
# The fill is laid again at the end. Its names follow row and site, so untouched gaps get the same cells back.
remove_fillers

# Route globally as the base routing stage did
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/eco_congestion.rpt

# Time the base layout on its global routes
# Repair after the patch aims only at what is worse than this, so that paths the ECO leaves alone stay as built.
estimate_parasitics -global_routing
set base_setup [worst_slack -max]
set base_hold [worst_slack -min]
set base_limits [limit_violations]
puts [format "eco: base global routes give setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $base_setup $base_hold $base_limits]
global_route -start_incremental

# Apply the patch
# The cones come from flow/eco/cones.py. Each rewired pin leaves its old net to the sweep below.
source $results/patch.tcl
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name source
  if {[lsearch -exact $eco_flops $name] >= 0} {
    set master_name [scan_master $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name for $name"
  }

  # Escape the brackets of a register's name as the database holds the names of the base registers, so that the
  # parasitics and the netlist written later name it alike
  if {[lsearch -exact $eco_flops $name] >= 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: $name already exists"
  }
  lappend new_cells $inst
}
foreach entry $eco_pins {
  lassign $entry name pin kind value extra
  if {[lsearch -exact $eco_flops $name] >= 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  connect_pin [$block findInst $name] $pin [patch_net $kind $value $extra]
}
set old_nets {}
foreach entry $eco_rewire {
  lassign $entry name pin kind value extra
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to rewire"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    lappend ::touched_nets [$old getName]
  }
  $iterm disconnect
  connect_pin $inst $pin [patch_net $kind $value $extra]
}
puts "eco: [llength $new_cells] cells added, [llength $eco_rewire] pins rewired"

# Place the new cells beside what they connect to
place_near $new_cells

# Clock, scan enable and chain of the new flops
foreach entry $eco_flop_clocks {
  lassign $entry name kind source pin
  set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
  set leaf [choose_leaf $flop [list $kind $source $pin]]
  connect_pin $flop CLK $leaf
  set predecessor [insert_in_chain $flop]
  puts "eco: $name on clock leaf [$leaf getName] ([dict get $::leaf_sinks [$leaf getName]] sinks), after [$predecessor getName]"
}

# Sweep the gates left without a load
# A new cell whose only load was a swept base gate goes too, so the list is found again by name.
set new_names [lmap inst $new_cells {$inst getName}]
set swept [sweep_nets $old_nets]
set new_cells {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_cells $inst
  }
}
puts "eco: $swept gates swept, [expr {[llength $new_names] - [llength $new_cells]}] of them new"

# Place only the new cells
# Every cell of the base layout is locked, so the legalizer moves nothing else.
set statuses [lock_cells $new_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion_patched.rpt

# Repair what the change broke, with the base cells still locked
# A resized base cell is unlocked for the legalizer, since a wider cell may need a nearby site.
estimate_parasitics -global_routing
global_route -start_incremental
set patched_limits [limit_violations]
puts [format "eco: patched layout gives setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  [worst_slack -max] [worst_slack -min] $patched_limits]

# Hold the nets that the change does not reach
# Design repair would otherwise rework nets all over the base layout that meet every limit.
set held [hold_base_nets $new_cells]
puts "eco: $held nets of the base layout held through repair"
if {$patched_limits > $base_limits} {
  repair_design
}
repair_timing -setup -setup_margin [expr {min($::env(ECO_SETUP_MARGIN), $base_setup)}]
repair_timing -hold -hold_margin [expr {min($::env(ECO_HOLD_MARGIN), $base_hold)}]
release_base_nets
set resized [unlock_resized $base_cells]
puts "eco: $resized base cells resized by repair"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion_repaired.rpt
restore_cells $statuses

# Time on the global routes
estimate_parasitics -global_routing
puts [format "eco: global routes give setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Route in detail the nets whose pins changed or moved
set rerouted [destroy_changed_wires $base_cells]
puts "eco: wires of $rerouted nets taken up"
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repeat antenna repair and routing until both are clean
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas]
  puts "eco: $antennas nets over the antenna rules after routing round $round"
  if {$antennas == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill every gap and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the changes against the base layout
report_changes $base_cells $reports/eco_changes.txt
set longest [report_chains $reports/eco_scan_chains.txt]
if {$longest >= $::env(SCAN_MAX_LENGTH)} {
  error "eco: a scan chain holds $longest flops, the limit is under $::env(SCAN_MAX_LENGTH)"
}

# Save the layout before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Extract the parasitics and report at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
set stage final
source flow/scripts/report.tcl

# Count what the router left
set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set handle [open $reports/eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "eco: $violations violations left by the router"
if {$violations > 0} {
  error "eco: the router left $violations violations"
}
