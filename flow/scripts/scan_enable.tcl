# Scan enable tree

set block [ord::get_db_block]

# Test controls whose trees are repaired and held
# The scan enable always. A level may add test_mode, which case analysis holds in every mode too.
set control_ports scan_en
if {[info exists ::env(TEST_CONTROL_TREES)]} {
  set control_ports $::env(TEST_CONTROL_TREES)
}

# List a test control's nets and repeaters
proc scan_enable_tree {block port} {
  set nets {}
  set repeaters {}
  set waiting [list [[$block findBTerm $port] getNet]]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend repeaters $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  list $nets $repeaters
}

# Free the trees for repair
foreach port $control_ports {
  foreach object [concat {*}[scan_enable_tree $block $port]] {
    $object setDoNotTouch 0
  }
}

# Repair the trees at their real slew
# The timer gives the nets of a control that case analysis holds a slew of a few picoseconds, so no repair after
# placement sees their real slew, and timing repair downsizes their cells for area. With the case lifted, design
# repair sees the slew that sign-off measures and buffers against the library's limit less the margin.
foreach port $control_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)

# Hold the trees as repaired
# Timing repair may otherwise downsize or remove their cells, since no timed path runs through them. Where the
# flow's constraints time scan_en (SCAN_ENABLE_HOLD=cells), its nets stay free, so that hold repair can pad the
# paths to registers that are clocked late, such as the AXI4-Lite slave's on clk_axi. No constraint times
# test_mode, so its tree is held whole.
foreach port $control_ports {
  lassign [scan_enable_tree $block $port] nets repeaters
  set held [concat $nets $repeaters]
  if {$port eq "scan_en" && [info exists ::env(SCAN_ENABLE_HOLD)] && $::env(SCAN_ENABLE_HOLD) eq "cells"} {
    set held $repeaters
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "scan enable: $port has [llength $repeaters] repeaters on [llength $nets] nets, [llength $held] objects held"
}

# Restore the mode's case analysis
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
