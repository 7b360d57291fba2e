# ECO edits on the database

set ::touched_nets {}
set ::tie_count 0

# Slew and capacitance violations at the corners loaded
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Nets of the base layout that no new cell touches, held as don't-touch through repair
proc hold_base_nets {cells} {
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched $net 1
      }
    }
  }
  set ::held_nets {}
  foreach net [$::block getNets] {
    if {![dict exists $touched $net] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
  return [llength $::held_nets]
}

proc release_base_nets {} {
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
}

# Master, place and orientation of a cell
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc is_flop {master_name} {
  regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $master_name
}

proc is_repeater {master_name} {
  regexp {^(BUF|HB)} $master_name
}

# Scan twin of a plain flop, as the scan swap of the base flow takes it
proc scan_master {master_name} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    error "eco: no scan twin for $master_name"
  }
  return SDFHx${drive}_ASAP7_75t_$flavour
}

# Net of a patch target: an existing or new net, a tie cell, or a pin's own net
proc patch_net {kind value extra} {
  set block $::block
  switch -- $kind {
    net {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        if {![string match eco_* $value]} {
          error "eco: the layout has no net $value"
        }
        set net [odb::dbNet_create $block $value]
      }
      return $net
    }
    const {
      set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master "eco_tie_$::tie_count"]
      set net [odb::dbNet_create $block "eco_tie_net_$::tie_count"]
      incr ::tie_count
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ::new_cells $tie
      return $net
    }
    pin {
      set inst [$block findInst $value]
      set iterm [$inst findITerm $extra]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_${value}_$extra"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "eco: unknown target $kind"
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}

# Centre of a cell in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place new cells at the mean of the cells that they connect to
# Three passes let cells that see only other new cells follow them.
proc place_near {cells} {
  set new [dict create]
  foreach inst $cells {
    dict set new $inst 1
  }
  set core [$::block getCoreArea]
  set fallback [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set placed {}
  # Place a cell once something that it connects to has a place, and the rest at the core's centre at the end
  # New flops read and drive only new logic at first, so the cells settle over several passes.
  set passes 10
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst && (![dict exists $new $peer] || [dict exists $placed $peer])} {
            lassign [centre $peer] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      } elseif {$pass == $passes - 1 && ![dict exists $placed $inst]} {
        lassign $fallback x y
      } else {
        continue
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}

# Clock leaves of the base tree and their sinks
proc collect_leaves {} {
  set ::leaf_sinks [dict create]
  set ::leaf_nets [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict incr ::leaf_sinks [$net getName]
    dict set ::leaf_nets [$net getName] $net
  }
  set ::leaf_limit [tcl::mathfunc::max {*}[dict values $::leaf_sinks]]
  puts "eco: [dict size $::leaf_sinks] clock leaves, the largest with $::leaf_limit sinks"
}

# Root of a clock net: the port or the gate output that it is buffered from
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] ""]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none "" ""]
    }
    set inst [$driver getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Leaf for a new flop: of the six leaves of its own clock whose drivers lie nearest, the one with the fewest sinks
# No leaf may grow past the largest leaf of the base tree. A leaf behind a clock gate serves only flops of that gate.
proc choose_leaf {flop root} {
  if {![info exists ::leaf_sinks]} {
    collect_leaves
  }
  lassign [centre $flop] x y
  set ranked {}
  dict for {name net} $::leaf_nets {
    if {[clock_root $net] ne $root} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict get $::leaf_sinks $name] + 1 > $::leaf_limit} {
      continue
    }
    lassign [centre $driver] dx dy
    lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $name]
  }
  if {![llength $ranked]} {
    error "eco: no leaf of clock $root has room for [$flop getName]"
  }
  set nearest [lrange [lsort -real -index 0 $ranked] 0 5]
  set best [lindex [lsort -command {apply {{a b} {
    expr {[dict get $::leaf_sinks [lindex $a 1]] - [dict get $::leaf_sinks [lindex $b 1]]}
  }}} $nearest] 0 1]
  dict incr ::leaf_sinks $best
  return [dict get $::leaf_nets $best]
}

# Scan flop or port that feeds a scan input, through repeaters
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
      return [list flop $driver]
    }
    if {![is_repeater $master_name] && ![regexp {^INV} $master_name]} {
      return [list other $driver]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Successor of every scan flop on its chain
proc collect_chain_links {} {
  set ::scan_next [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [scan_source $net] kind source
    if {$kind eq "flop"} {
      dict set ::scan_next $source $inst
    }
  }
}

# Insert a new flop into the chain of the nearest scan flop, behind it
# The flop takes that flop's scan enable net and the net that fed its successor's scan input.
proc insert_in_chain {flop} {
  if {![info exists ::scan_next]} {
    collect_chain_links
  }
  lassign [centre $flop] x y
  set best ""
  set best_distance 0
  dict for {previous next} $::scan_next {
    if {$previous eq $flop} {
      continue
    }
    lassign [centre $previous] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $previous
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain for [$flop getName]"
  }
  set next [dict get $::scan_next $best]
  set next_input [$next findITerm SI]
  set feed [$next_input getNet]
  connect_pin $flop SI $feed
  connect_pin $flop SE [[$best findITerm SE] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $::block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $output
  }

  # A spare flop is dont_touch, which its scan input's new net must lift for a moment
  set kept [$next isDoNotTouch]
  $next setDoNotTouch 0
  connect_pin $next SI $output
  $next setDoNotTouch $kept
  dict set ::scan_next $best $flop
  dict set ::scan_next $flop $next
  return $best
}

# Remove the logic that drives nothing, from the given nets backwards
# Nets are handled by name, since a net may be destroyed while still on the list.
proc sweep_nets {names} {
  set swept 0
  while {[llength $names]} {
    set net [$::block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    if {[is_flop [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
      continue
    }
    set outputs_used 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$other ne $net && [llength [$other getITerms]] > 1} {
          set outputs_used 1
        }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$outputs_used} {
      continue
    }
    lappend ::removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr swept
    lappend names {*}$inputs
    lappend ::touched_nets {*}$inputs
  }
  return $swept
}

# Lock every cell but the given ones, and keep their statuses to restore
proc lock_cells {free} {
  set skip [dict create]
  foreach inst $free {
    dict set skip $inst 1
  }
  set statuses {}
  foreach inst [$::block getInsts] {
    if {[dict exists $skip $inst]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      lappend statuses [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc restore_cells {statuses} {
  foreach {name status} $statuses {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus $status
    }
  }
}

# Unlock the base cells that repair resized
proc unlock_resized {base_cells} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      incr count
    }
  }
  return $count
}

# Take up the wires of every net whose pins changed or moved
proc destroy_changed_wires {base_cells} {
  set nets [dict create]
  foreach name $::touched_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Cells added, removed, resized and moved against the base layout
proc report_changes {base_cells file} {
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_cells $name]} {
      lappend added "$name [$master getName]"
      continue
    }
    set before [dict get $base_cells $name]
    if {[lindex $before 0] ne [$master getName]} {
      lappend resized "$name [lindex $before 0] [$master getName]"
    }
    if {[lrange $before 1 end] ne [lrange [cell_state $inst] 1 end]} {
      lappend moved "$name [lrange $before 1 end] [lrange [cell_state $inst] 1 end]"
    }
  }
  set removed {}
  foreach name [dict keys $base_cells] {
    if {![dict exists $present $name]} {
      lappend removed "$name [lindex [dict get $base_cells $name] 0]"
    }
  }
  set handle [open $file w]
  puts $handle "cells_added [llength $added]"
  puts $handle "cells_removed [llength $removed]"
  puts $handle "cells_resized [llength $resized]"
  puts $handle "cells_moved [llength $moved]"
  foreach {kind items} [list added $added removed $removed resized $resized moved $moved] {
    foreach item $items {
      puts $handle "$kind $item"
    }
  }
  close $handle
  puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
    [llength $moved] moved against the base layout"
}

# Length of every chain, walked back from its scan output
proc report_chains {file} {
  set handle [open $file w]
  set lengths {}
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend ports [list [$bterm getName] $bterm]
    }
  }
  foreach entry [lsort -dictionary -index 0 $ports] {
    set bterm [lindex $entry 1]
    set length 0
    set net [$bterm getNet]
    set end "open"
    while {1} {
      lassign [scan_source $net] kind source
      if {$kind ne "flop"} {
        set end [expr {$kind eq "port" ? $source : "$kind [expr {$source eq {} ? {} : [$source getName]}]"}]
        break
      }
      incr length
      set net [[$source findITerm SI] getNet]
    }
    puts $handle "[$bterm getName] $length $end"
    lappend lengths $length
  }
  close $handle
  puts "eco: chain lengths in $file"
  return [tcl::mathfunc::max 0 {*}$lengths]
}
