# Placement stage

set design_input $::env(RESULTS)/grid.odb
source flow/scripts/open.tcl
set density $::env(PLACE_DENSITY)

# Place the cells for timing
global_placement -timing_driven -density $density

# Add the spare cells beside the logic that they serve
if {[info exists ::env(SPARE_CLUSTERS)]} {
  source flow/scripts/spares.tcl
}

# Stitch the scan chains by location
if {$::env(SCAN_CHAINS) > 0} {
  source flow/scripts/scan_stitch.tcl
}

# Give each tied pin its own tie cell beside it
# The stitch leaves the buffers that tied the scan outputs without a load. They are removed first, or each would
# keep a tie cell of its own after the clock tree stage sweeps them. Spare buffers have no load either and stay.
if {[info exists ::env(TIE_SEPARATION)]} {
  set block [ord::get_db_block]
  set unloaded 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          incr unloaded
        }
        break
      }
    }
  }
  puts "ties: $unloaded buffers without a load removed"
  repair_tie_fanout -separation $::env(TIE_SEPARATION)
}

# Tie the spares' inputs
if {[info exists ::env(SPARE_CLUSTERS)]} {
  source flow/scripts/spare_ties.tcl
}

# Buffer the ports and place again
buffer_ports
global_placement -incremental -timing_driven -density $density

# Release the spares for legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] || [string match tie_spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Repair slew, load and fanout
# Repair leaves nets of ports under case analysis alone unless told, and the scan enable needs a buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# Repair setup where the level asks for it
if {[info exists ::env(PLACE_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
}

# Buffer the inputs that repair left bare
source flow/scripts/port_buffers.tcl

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report at the slow corner
estimate_parasitics -placement
set stage place
source flow/scripts/report.tcl
run_hook place

# Save the stage
write_db $results/place.odb
write_def $results/place.def
