# Scan chain order by clock leaf

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)

# Centre of an instance or a port in um
proc leaf_centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL"}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net of a flop's output, made if nothing reads the flop
proc flop_output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Order the items nearest first from a point
# Each item is {x y payload}. The walk goes to the nearest item left each time.
proc nearest_walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y
    lappend order $item
  }
  return $order
}

# Walk the clock tree depth first
# A driver's loads are taken nearest first from the last flop visited, so that each leaf's flops stay together
# and the next leaf is the nearest sibling. Clock gates and the tree's buffers and inverters are walked through.
set ::leaf_order {}
set ::leaf_count 0
set ::leaf_cursor {0 0}
proc walk_clock_net {net} {
  set flops {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [leaf_centre [$inst getBBox]] x y
    if {[is_scan_flop $inst]} {
      lappend flops [list $x $y $inst]
    } elseif {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend drivers [list $x $y [$output getNet]]
      }
    }
  }
  if {[llength $flops]} {
    incr ::leaf_count
    foreach item [nearest_walk $flops {*}$::leaf_cursor] {
      lappend ::leaf_order [list [lindex $item 2] $::leaf_count]
      set ::leaf_cursor [lrange $item 0 1]
    }
  }
  while {[llength $drivers]} {
    set item [lindex [nearest_walk $drivers {*}$::leaf_cursor] 0]
    set drivers [lsearch -all -inline -not -exact $drivers $item]
    walk_clock_net [lindex $item 2]
  }
}

set clock_net [[$block findBTerm clk] getNet]
set first_pin [lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0]
set ::leaf_cursor [leaf_centre [$first_pin getBBox]]
walk_clock_net $clock_net

# Check that the walk found every scan flop
set flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flop_count
  }
}
if {[llength $::leaf_order] != $flop_count} {
  error "scan: the clock tree reaches [llength $::leaf_order] of $flop_count scan flops"
}
puts "scan: $flop_count scan flops on $::leaf_count clock leaves"

# Find the start of each chain
# The scan input's port buffer is kept, and the chain starts on its output.
proc chain_head {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_repeater $inst] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[output_iterm $inst] getNet]
    }
  }
  return $net
}

# Find the end of each chain
# The scan output's port buffer is kept and fed from the new last flop. Without one, the port itself moves. Repair
# may have resized a port buffer, so any buffer that drives the port alone counts.
proc chain_tail {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]] &&
          [string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
        return [input_iterm [$iterm getInst]]
      }
    }
  }
  return $bterm
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend heads [chain_head $block $chain]
  lappend tails [chain_tail $block $chain]
}

# Take the placement's chains apart
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    [$inst findITerm SI] disconnect
  }
}
foreach tail $tails {
  $tail disconnect
}

# Cut the walk into chains of equal length
# Each chain is matched to the port pair nearest its first flop, in the order of the walk, and the chain is turned
# round when its other end lies nearer.
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bpin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend pins [list $chain {*}[leaf_centre [$bpin getBBox]]]
}
set listing [open $results/reports/scan_chains.txt w]
set free_pins $pins
set hops 0
for {set band 0} {$band < $chain_count} {incr band} {
  set first [expr {$band * $flop_count / $chain_count}]
  set last [expr {($band + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $::leaf_order $first $last]
  if {[llength $members] >= $max_length} {
    error "scan: chain of [llength $members] flops, the limit is under $max_length"
  }
  lassign [leaf_centre [[lindex $members 0 0] getBBox]] start_x start_y
  lassign [leaf_centre [[lindex $members end 0] getBBox]] end_x end_y
  set nearest [lindex [nearest_walk [lmap pin $free_pins {list [lindex $pin 1] [lindex $pin 2] $pin}] \
    [expr {($start_x + $end_x) / 2}] [expr {($start_y + $end_y) / 2}]] 0]
  lassign [lindex $nearest 2] chain pin_x pin_y
  set free_pins [lsearch -all -inline -not -exact $free_pins [lindex $nearest 2]]
  if {abs($end_x - $pin_x) + abs($end_y - $pin_y) < abs($start_x - $pin_x) + abs($start_y - $pin_y)} {
    set members [lreverse $members]
  }

  # Connect the chain from its scan_in to its scan_out
  set previous [lindex $heads $chain]
  set previous_leaf -1
  foreach member $members {
    lassign $member flop leaf
    [$flop findITerm SI] connect $previous
    set previous [flop_output_net $block $flop]
    if {$previous_leaf >= 0 && $leaf != $previous_leaf} {
      incr hops
    }
    set previous_leaf $leaf
  }
  [lindex $tails $chain] connect $previous

  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach member $members {
    puts $listing "  [[lindex $member 0] getName]"
  }
  puts "scan: chain $chain has [llength $members] flops"
}
close $listing
puts "scan: $hops hops between clock leaves"

# Remove the repeaters that fed the old chains alone
set removed 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set output [output_iterm $inst]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set swept 1
  }
}
puts "scan: $removed repeaters of the placement's chains removed"
