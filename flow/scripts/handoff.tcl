# Hand-off views

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
file mkdir $out

if {$view eq "model"} {
  # Open the final layout as the views stage does
  # The driving cells are dropped, since the level above drives the ports with its own cells.
  set ::env(PARTITION_VIEW) 1
  set design_input $::env(RESULTS)/final.odb
  set clock_tree_built 1
  source flow/scripts/open.tcl
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef

  # Write the timing model of this corner
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
  puts "handoff: timing model of $level at the $corner corner, $mode mode"

  # Write the abstract once, with the pin detail of the partition views
  if {$corner eq "slow"} {
    set ::abstract_file $out/$level.lef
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
    puts "handoff: abstract of $level"
  }
} elseif {$view eq "sdc"} {
  # Read the final layout and its parasitics
  set level $::env(LEVEL)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(RESULTS)/final.odb
  read_spef $::env(RESULTS)/final.spef

  # Read the constraints of the mode on the built tree
  # The parasitics come first, as in sign-off, so that the port delays count from the mean clock arrival on the
  # extracted tree. Sign-off extracts again and can name another register near the mean.
  set clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Write them out flat
  set sdc $out/${level}_$mode.sdc
  write_sdc -no_timestamp $sdc.body
  set body [open $sdc.body]
  set text [read $body]
  close $body
  file delete $sdc.body

  # Name their source, which gives the reason for every exception
  set file [open $sdc w]
  puts $file "# $level constraints, $mode mode, read from $::env(SDC_FILE) on the final layout"
  puts $file "# The clocks are propagated, and the port delays count from the reference register named on each."
  puts $file "# The reason for every case analysis and timing exception stands beside it in that file."
  puts -nonewline $file $text
  close $file
  puts "handoff: constraints of $level in the $mode mode"
} else {
  error "handoff.tcl: unknown view $view"
}
