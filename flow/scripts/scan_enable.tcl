# Scan enable tree

set block [ord::get_db_block]

# List the scan enable's nets and repeaters
proc scan_enable_tree {block} {
  set nets {}
  set repeaters {}
  set waiting [list [[$block findBTerm scan_en] getNet]]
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

# Free the tree for repair
foreach object [concat {*}[scan_enable_tree $block]] {
  $object setDoNotTouch 0
}

# Repair the tree at its real slew
# The timer gives the scan enable's nets, which case analysis holds, a slew of a few picoseconds, so no repair
# after placement sees their real slew, and timing repair downsizes their cells for area. With the case lifted,
# design repair sees the slew that sign-off measures and buffers against the library's limit less the margin.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)

# Hold the tree as repaired
# Timing repair may otherwise downsize or remove its cells, since no timed path runs through them. Where the
# flow's constraints time scan_en (SCAN_ENABLE_HOLD=cells), its nets stay free, so that hold repair can pad the
# paths to registers that are clocked late, such as the AXI4-Lite slave's on clk_axi.
lassign [scan_enable_tree $block] nets repeaters
set held $repeaters
if {![info exists ::env(SCAN_ENABLE_HOLD)] || $::env(SCAN_ENABLE_HOLD) ne "cells"} {
  set held [concat $nets $repeaters]
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "scan enable: [llength $repeaters] repeaters on [llength $nets] nets, [llength $held] objects held"

# Restore the mode's case analysis
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
