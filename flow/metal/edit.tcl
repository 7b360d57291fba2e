# Metal stage edits

set design_input $::env(BASE_RESULTS)/final.odb
set clock_tree_built 1
source flow/scripts/open.tcl
set block [ord::get_db_block]
source flow/eco/edit.tcl

# Record the start layout, fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
puts "metal: start layout of $level from $design_input, [dict size $start_cells] cells with fill"

# Net of a patch, made if the patch names it as new
proc metal_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {[lsearch -exact $::metal_new_nets $name] < 0} {
    error "metal: the layout has no net $name"
  }
  return [odb::dbNet_create $::block $name]
}

# Pin of an instance, on the net that the patch expects
proc metal_pin {name pin expected} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $name has no pin $pin"
  }
  set net [$iterm getNet]
  set found [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$found ne $expected} {
    error "metal: $name/$pin is on '$found', the patch expects '$expected'"
  }
  return $iterm
}

# Apply the patch
# The spares and their ties are dont_touch, which the database also applies to these edits, so the mark is taken
# off for the edit and set again after it.
source $results/metal_patch.tcl
foreach entry $metal_driver_cuts {
  lassign $entry net name pin
  [metal_pin $name $pin $net] disconnect
}
foreach entry $metal_pin_moves {
  lassign $entry name pin old new
  set iterm [metal_pin $name $pin $old]
  $iterm disconnect
  $iterm connect [metal_net $new]
}
set spares {}
foreach entry $metal_spare_pins {
  lassign $entry name pin net tie
  set iterm [metal_pin $name $pin $tie]
  set inst [$iterm getInst]
  if {![regexp {^spare_[a-z]+_[0-9]+$} $name]} {
    error "metal: $name is no spare cell"
  }
  set marked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$tie ne ""} {
    set tie_net [$iterm getNet]
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
  }
  $iterm connect [metal_net $net]
  $inst setDoNotTouch $marked
  if {[lsearch -exact $spares $name] < 0} {
    lappend spares $name
  }
}
puts "metal: [llength $metal_driver_cuts] drivers cut off, [llength $metal_pin_moves] pins moved,\
  [llength $metal_spare_pins] spare pins joined on [llength $spares] spares"

# Check that no cell was added, removed, resized or moved
set differ 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [cell_state $inst]} {
    puts "metal: cell $name differs from the start layout"
    incr differ
  }
}
if {$differ || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal: the patch changed cells of the start layout"
}

# Check that every spare input is driven
foreach name $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal: $name/[[$iterm getMTerm] getName] is open"
    }
  }
}

# Take up the wires of the nets whose pins changed
set taken 0
foreach name $metal_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name to take up"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "metal: wires of $taken of [llength $metal_touched_nets] touched nets taken up"

# Save the patched layout without those wires
write_def $results/metal_patched.def
set handle [open $results/metal_spares_used.txt w]
puts $handle [join [lsort $spares] "\n"]
close $handle
set handle [open $results/metal_touched.txt w]
puts $handle [join $metal_touched_nets "\n"]
close $handle
