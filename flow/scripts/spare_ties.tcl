# Spare cell ties

set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$::env(SPARE_FLAVOUR)]
set tie_loads 8

# Collect the inputs of each cluster's spares
# The clock, the scan enable and the scan input of a spare flop are already joined, and the scan input must be.
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+)_[0-9]+$} [$inst getName] - cluster]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI}} {
      if {[$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/$pin is not joined"
      }
      continue
    }
    dict lappend clusters $cluster $iterm
  }
}
if {[dict size $clusters] == 0} {
  error "spares: no spare cells to tie"
}

# Tie them low, a few inputs to each tie cell
# The tie cells and their nets are kept from repair, which would otherwise give every input a tie cell of its own.
set ties 0
dict for {cluster iterms} $clusters {
  for {set first 0} {$first < [llength $iterms]} {incr first $tie_loads} {
    set name tie_spare_${cluster}_[expr {$first / $tie_loads}]
    set net [odb::dbNet_create $block ${name}_low]
    set tie [odb::dbInst_create $block $tie_master $name]
    [$tie findITerm L] connect $net
    set x 0
    set y 0
    set loads [lrange $iterms $first [expr {$first + $tie_loads - 1}]]
    foreach iterm $loads {
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    $tie setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $tie setPlacementStatus LOCKED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties
  }
}

# Join the spares and their ties to the supplies
# Only these cells are joined here, since the grid's global connection ran before they existed. The rest of the
# placement's new cells are joined at the final stage, as before.
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && ![string match tie_spare_* [$inst getName]]} {
    continue
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $supplies $type] && [$iterm getNet] eq "NULL"} {
      $iterm connect [dict get $supplies $type]
      $iterm setSpecial
    }
  }
  $inst setDoNotTouch $kept
}

# Keep the spares from repair
# The clock tree stage frees the spare flops while it builds the tree and stitches the chains again, since the
# builder stops on a flop that repair may not touch.
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

puts "spares: $ties tie cells on the inputs of [dict size $clusters] clusters"
