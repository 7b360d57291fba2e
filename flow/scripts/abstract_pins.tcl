# Pin metal of an abstract

# Give each signal pin the drawn metal that touches it within the edge band
# The abstract writes a pin's own wire beyond the pin as an anonymous obstruction, which the checkers read as
# another net's metal at the pin's line end. Metal that touches a pin on its layer can only be the pin's net in a
# clean layout, so it joins the pin's port. Only shapes that lie wholly within the band and touch exactly one pin
# are taken, never the blockage that closes the interior or one merged over several pins.
proc abstract_pins {lef_file band} {
  set handle [open $lef_file]
  set lines [split [read $handle] \n]
  close $handle

  # Read the outline, the pins and the obstructions
  set section ""
  set pin ""
  set use SIGNAL
  set layer ""
  set pin_rects {}
  set obstructions {}
  set port_ends {}
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        lassign [list [lindex $words 1] [lindex $words 3]] width height
      }
      PIN {
        set section pin
        set pin [lindex $words 1]
        set use SIGNAL
      }
      USE {
        if {$section eq "pin"} {
          set use [string trimright [lindex $words 1] " ;"]
        }
      }
      OBS {
        set section obstruction
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        set rect [lrange $words 1 4]
        if {$section eq "pin" && $use ni {POWER GROUND}} {
          lappend pin_rects [list $pin $layer $rect]
        } elseif {$section eq "obstruction"} {
          lappend obstructions [list $index $layer $rect]
        }
      }
      END {
        if {$section eq "pin" && [llength $words] == 1} {
          dict set port_ends $pin $index
        }
      }
    }
    incr index
  }

  # Bin the pin shapes by layer and micron
  set bins {}
  foreach item $pin_rects {
    lassign $item name layer rect
    abstract_pins::add bins $name $layer $rect
  }

  # Hand band shapes to the pins they touch, until none is left
  set taken {}
  set added {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach item $obstructions {
      lassign $item line layer rect
      if {[dict exists $taken $line]} {
        continue
      }
      lassign $rect x1 y1 x2 y2
      if {$x2 > $band && $x1 < $width - $band && $y2 > $band && $y1 < $height - $band} {
        continue
      }
      set owners [abstract_pins::touchers $bins $layer $rect]
      if {[llength $owners] != 1} {
        continue
      }
      set owner [lindex $owners 0]
      dict set taken $line $owner
      dict lappend added $owner [list $layer $rect]
      abstract_pins::add bins $owner $layer $rect
      set changed 1
    }
  }

  # Write the abstract back
  set output {}
  set index 0
  set ends {}
  dict for {name line} $port_ends {
    if {[dict exists $added $name]} {
      dict set ends $line $name
    }
  }
  foreach line $lines {
    if {[dict exists $ends $index]} {
      foreach shape [dict get $added [dict get $ends $index]] {
        lassign $shape layer rect
        lappend output "      LAYER $layer ;" "        RECT  [join $rect] ;"
      }
    }
    if {![dict exists $taken $index]} {
      lappend output $line
    }
    incr index
  }

  # Drop obstruction layers left without shapes
  set cleaned {}
  set pending ""
  set in_obstruction 0
  foreach line $output {
    set first [lindex [regexp -all -inline {\S+} $line] 0]
    if {$first eq "OBS"} {
      set in_obstruction 1
    }
    if {$in_obstruction && $first eq "LAYER"} {
      set pending $line
      continue
    }
    if {$pending ne ""} {
      if {$first eq "RECT" || $first eq "POLYGON"} {
        lappend cleaned $pending
      }
      set pending ""
    }
    if {$in_obstruction && $first eq "END"} {
      set in_obstruction 0
    }
    lappend cleaned $line
  }

  set handle [open $lef_file w]
  puts -nonewline $handle [join $cleaned \n]
  close $handle
  set pins [lsort -unique [lmap item $pin_rects {lindex $item 0}]]
  puts "abstract: [dict size $taken] edge shapes joined to [dict size $added] of [llength $pins] signal pins"
  return [dict size $taken]
}

namespace eval abstract_pins {
  proc add {bins_name name layer rect} {
    upvar 1 $bins_name bins
    lassign $rect x1 y1 x2 y2
    for {set x [expr {int(floor($x1))}]} {$x <= int(floor($x2))} {incr x} {
      for {set y [expr {int(floor($y1))}]} {$y <= int(floor($y2))} {incr y} {
        dict lappend bins "$layer,$x,$y" [list $name $rect]
      }
    }
  }

  # List the pins whose shapes overlap the rectangle or abut it along an edge
  proc touchers {bins layer rect} {
    set names {}
    lassign $rect x1 y1 x2 y2
    for {set x [expr {int(floor($x1))}]} {$x <= int(floor($x2))} {incr x} {
      for {set y [expr {int(floor($y1))}]} {$y <= int(floor($y2))} {incr y} {
        if {![dict exists $bins "$layer,$x,$y"]} {
          continue
        }
        foreach entry [dict get $bins "$layer,$x,$y"] {
          lassign $entry name other
          lassign $other u1 v1 u2 v2
          set overlap_x [expr {min($x2, $u2) - max($x1, $u1)}]
          set overlap_y [expr {min($y2, $v2) - max($y1, $v1)}]
          if {$overlap_x >= 0 && $overlap_y >= 0 && ($overlap_x > 0 || $overlap_y > 0)} {
            lappend names $name
          }
        }
      }
    }
    return [lsort -unique $names]
  }
}
