# Floorplan and scan check

# Read the arguments
foreach name {CHECK_LEVEL CHECK_DB CHECK_FLOW CHECK_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: $name is not set"
    exit 2
  }
}
set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
set flow_dir $::env(CHECK_FLOW)
set settings_file $::env(CHECK_SETTINGS)
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {$level ni {llc_bank llc_tag llc_slice}} {
  puts "check_floorplan: unknown level $level"
  exit 2
}

# Targets of the specification
set utilization_target [dict create llc_bank 46.0 llc_tag 44.0]
set top_layer [dict create llc_bank M6 llc_tag M6 llc_slice M7]
set chain_count [dict create llc_bank 4 llc_tag 12 llc_slice 40]
set own_chains 12
set chain_limit 1000
set channel_limit 12.0
set slvt_limit 35.0
set partition_keepout 2.0
set partition_layer M6

# Allowance on the utilization
# The outline is sized from the synthesized cells, with every flop counted as a scan flop. Taps, port buffers and
# design repair come later and may add up to 8 points.
set utilization_below 1.0
set utilization_above 8.0

# Collect verdicts
set passed 0
set failed 0
set listed 0
set open_keys {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$key ne "" && ![string match "#*" $key] && [string first ":" $key] < 0} {
      lappend open_keys $key
    }
  }
  close $handle
}

proc verdict {item ok text} {
  set key "floorplan/$::level/$item"
  if {$ok && $key in $::open_keys} {
    incr ::failed
    puts "FAIL $key: $text, yet $::pending_file still lists it as open; remove the row"
  } elseif {$ok} {
    incr ::passed
    puts "PASS $key: $text"
  } elseif {$key in $::open_keys} {
    incr ::listed
    puts "OPEN $key: $text (listed in $::pending_file)"
  } else {
    incr ::failed
    puts "FAIL $key: $text"
  }
}

# Load the layout
if {![file exists $db_file]} {
  puts "check_floorplan: missing layout $db_file"
  exit 2
}
if {[file extension $db_file] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    if {![file exists $lef]} {
      puts "check_floorplan: missing LEF $lef"
      exit 2
    }
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "check_floorplan: $level from $db_file"

proc um {value} {
  expr {double($value) / $::dbu}
}

proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    puts "check_floorplan: unknown layer $name"
    exit 2
  }
  $layer getRoutingLevel
}

# Read the flow settings
# Make assignments, joined across continued lines; a value made of KEY=VALUE words also sets each KEY. Any other
# line but an include stops the check, so that no setting is skipped unread.
set handle [open $settings_file]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set settings [dict create]
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "include *" $line]} {
    continue
  }
  if {![regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=\s*(.*)$} $line -> name value]} {
    puts "check_floorplan: $settings_file line $line_number is not read: $line"
    exit 2
  }
  dict set settings $name $value
  foreach word $value {
    if {[regexp {^([A-Z_][A-Z0-9_]*)=(.*)$} $word -> key setting]} {
      dict set settings $key $setting
    }
  }
}

proc setting {name} {
  if {[dict exists $::settings $name]} {
    return [dict get $::settings $name]
  }
  return unset
}

# Routing layers of the flow's scripts
set layer_limit [dict get $top_layer $level]
set ranges {}
foreach script [glob -nocomplain $flow_dir/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> options]} {
      foreach {option range} $options {
        lappend ranges "[file tail $script] $option $range"
      }
    }
  }
  close $handle
}
set wrong {}
foreach entry $ranges {
  lassign $entry script option range
  if {$option ni {-signal -clock} || ![regexp {^(\w+)-(\w+)$} $range -> low high] || $high ne $layer_limit} {
    lappend wrong $entry
  }
}
verdict routing_setting [expr {[llength $ranges] && ![llength $wrong]}] \
  "set_routing_layers in $flow_dir: [expr {[llength $ranges] ? [join $ranges {, }] : {none}}], limit $layer_limit"

# Scan chains of the flow
set chains_expected [dict get $chain_count $level]
set setting [setting ${level}_SCAN_CHAINS]
set own [expr {$level eq "llc_slice" ? $own_chains : $chains_expected}]
verdict scan_setting [expr {$setting eq $own}] "${level}_SCAN_CHAINS is $setting, $own chains of its own"

# Sort the instances
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set rows [$block getRows]
set core_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
}
set core [$block getCoreArea]
set core_box_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "check_floorplan: [llength $cells] cells, [llength $macros] macros, core [format %.1f $core_box_area] um2"

# Utilization
if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  set setting [setting CORE_UTILIZATION]
  verdict utilization_setting [expr {[string is double -strict $setting] && abs($setting - $target) < 1e-6}] \
    "CORE_UTILIZATION is $setting, target $target%"
  set measured [expr {100.0 * ($cell_area + $macro_area) / $core_box_area}]
  verdict utilization [expr {$measured >= $target - $utilization_below && $measured <= $target + $utilization_above}] \
    "cells and macros cover [format %.1f $measured]% of the core, target $target% (from -$utilization_below to +$utilization_above points after scan and taps)"
}

# SLVT share
# Taps carry no logic and are left out, so the share is that of the cells that switch. A cell whose threshold
# flavour cannot be read from its name fails the item.
set logic_cells 0
set slvt_cells 0
set unread {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr logic_cells
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unread [$master getName]
  } elseif {$flavour eq "SL"} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]
set unread [lsort -unique $unread]
verdict slvt_share [expr {$logic_cells && ![llength $unread] && $slvt_share <= $slvt_limit + 1e-9}] \
  "$slvt_cells of $logic_cells cells are SLVT ([format %.1f $slvt_share]%), limit $slvt_limit%,\
  [llength $unread] cell types of unknown flavour [lrange $unread 0 4]"

# Routing layers
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $layer_limit]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] port pins above $layer_limit [lrange $high_pins 0 4]"
# Walk each routed wire with the decoder, since the database gives no list of its shapes. Vias are skipped, and
# every other step of the path lies on the layer that the decoder reports.
set high_wires {}
set decoder [odb::dbWireDecoder]
set via_codes [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$code ni $via_codes && $layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $layer_limit]} {
      lappend high_wires [$net getName]
      break
    }
  }
}
verdict wire_layers [expr {![llength $high_wires]}] "[llength $high_wires] signal nets routed above $layer_limit [lrange $high_wires 0 4]"

# Macros: inside the die, apart, orientation
set outside {}
set overlaps {}
set turned {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[string compare [$inst getName] [$other getName]] < 0 && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName]/[$other getName]"
    }
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict macros_inside [expr {![llength $outside]}] "[llength $outside] macros outside the die [lrange $outside 0 4]"
verdict macros_apart [expr {![llength $overlaps]}] "[llength $overlaps] macro overlaps [lrange $overlaps 0 4]"
verdict macro_orientation [expr {![llength $turned]}] "[llength $turned] macros turned by 90 degrees [lrange $turned 0 4]"

# Macro places against the start layout
# A layout made from another one, as an ECO is, names that start layout's DEF in CHECK_BASE. Every macro must keep
# its origin and orientation there, and none may be added or removed.
if {[info exists ::env(CHECK_BASE)] && $::env(CHECK_BASE) ne ""} {
  set base_file $::env(CHECK_BASE)
  if {![file exists $base_file]} {
    puts "check_floorplan: missing start layout $base_file"
    exit 2
  }
  set macro_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
  set def_orients {N R0 W R90 S R180 E R270 FN MY FW MYR90 FS MX FE MXR90}
  set base_units ""
  set base_places [dict create]
  set in_components 0
  set handle [open $base_file]
  while {[gets $handle line] >= 0} {
    if {$base_units eq ""} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> base_units
    }
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      set in_components 1
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] && $master in $macro_masters} {
      if {![regexp {\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $line -> x y orient]} {
        puts "check_floorplan: $base_file places [string map {\\ {}} $name] in a line that is not read: $line"
        exit 2
      }
      dict set base_places [string map {\\ {}} $name] [list $x $y [dict get $def_orients $orient]]
    }
  }
  close $handle
  if {$base_units eq ""} {
    puts "check_floorplan: $base_file has no UNITS line"
    exit 2
  }
  set misplaced {}
  set present {}
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    lappend present $name
    if {![dict exists $base_places $name]} {
      lappend misplaced "$name added"
      continue
    }
    lassign [dict get $base_places $name] x y orient
    lassign [$inst getLocation] inst_x inst_y
    set dx [expr {abs([um $inst_x] - double($x) / $base_units)}]
    set dy [expr {abs([um $inst_y] - double($y) / $base_units)}]
    if {$dx > 1e-4 || $dy > 1e-4 || [$inst getOrient] ne $orient} {
      lappend misplaced "$name at ([format %.3f [um $inst_x]] [format %.3f [um $inst_y]]) [$inst getOrient],\
        start ([format %.3f [expr {double($x) / $base_units}]] [format %.3f [expr {double($y) / $base_units}]]) $orient"
    }
  }
  foreach name [dict keys $base_places] {
    if {$name ni $present} {
      lappend misplaced "$name removed"
    }
  }
  verdict macro_places [expr {![llength $misplaced]}] \
    "[llength $misplaced] of [dict size $base_places] macros moved, turned, added or removed against $base_file [lrange $misplaced 0 3]"
}

# Side of the die that a port's pin touches
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$::die xMin]} {
        lappend sides W
      } elseif {[$box xMax] >= [$::die xMax]} {
        lappend sides E
      } elseif {[$box yMin] <= [$::die yMin]} {
        lappend sides S
      } elseif {[$box yMax] >= [$::die yMax]} {
        lappend sides N
      } else {
        lappend sides inside
      }
    }
  }
  lsort -unique $sides
}

proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin sides and spans
# Each rule is: patterns, sides, lowest y, highest y (um). The first rule whose pattern matches binds a port. A
# partition has no pin on an edge that lies on the strip's outline (the banks' south, the tag's west), and its
# clock enters from the north band.
set die_height [lindex $die_box 3]
switch $level {
  llc_bank {
    set half [expr {$die_height / 2}]
    set pin_rules [list \
      {wbus_in_* rbus_out_*} W 0 $half \
      {wbus_out_* rbus_in_*} E 0 $half \
      {clk} N 0 $die_height \
      {*} {N E W} 0 $die_height]
  }
  llc_tag {
    set pin_rules [list \
      {clk} N 0 $die_height \
      {*} {N S} 0 $die_height]
  }
  llc_slice {
    set tag_bottom [um [[[$block findInst u_tag] getBBox] yMin]]
    set band_bottom [um [[[$block findInst u_bank0] getBBox] yMax]]
    set pin_rules [list \
      {mesh_*} W 0 $tag_bottom \
      {clk rst_n} W $band_bottom $die_height \
      {axi_* div_phase rst_axi_n test_mode scan_en scan_in* scan_out*} E 0 $die_height]
  }
}
set misplaced {}
set unplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend unplaced $name
    continue
  }
  set rule ""
  foreach {patterns sides low high} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $sides $low $high]
        break
      }
    }
    if {$rule ne ""} {
      break
    }
  }
  lassign $rule sides low high
  lassign [pin_centre $bterm] x y
  set side [pin_side $bterm]
  if {$rule eq "" || [llength $side] != 1 || $side ni $sides || $y < $low || $y > $high} {
    lappend misplaced "$name ($side [format %.2f $y])"
  }
}
verdict pins_placed [expr {![llength $unplaced]}] "[llength $unplaced] of $port_count ports without a pin [lrange $unplaced 0 4]"
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] of $port_count ports off their side or span [lrange $misplaced 0 4]"

# Bus feedthroughs face the next bank
if {$level eq "llc_bank"} {
  set skewed {}
  foreach {from to} {wbus_in_ wbus_out_ rbus_in_ rbus_out_} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $from* $name] || ![llength [$bterm getBPins]]} {
        continue
      }
      set partner [$block findBTerm $to[string range $name [string length $from] end]]
      if {$partner eq "NULL" || ![llength [$partner getBPins]]} {
        lappend skewed "$name (no partner)"
        continue
      }
      set here [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set there [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
      if {[$here yMin] != [$there yMin] || [$here yMax] != [$there yMax] || [[$here getTechLayer] getName] ne [[$there getTechLayer] getName]} {
        lappend skewed $name
      }
    }
  }
  verdict bus_alignment [expr {![llength $skewed]}] "[llength $skewed] bus pins not level with their partner on the other edge [lrange $skewed 0 4]"
}

# Macro pins face room
# A macro's signal pins must face at least the keep-out before the die edge or another macro.
set facing {}
foreach inst $macros {
  if {$level eq "llc_slice"} {
    continue
  }
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list W [expr {[$pin xMin] - [$box xMin]}] E [expr {[$box xMax] - [$pin xMax]}] \
      S [expr {[$pin yMin] - [$box yMin]}] N [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sides $nearest
  }
  foreach side [dict keys $sides] {
    set reach [expr {round($partition_keepout * $dbu)}]
    switch $side {
      W {set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]}
      E {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]}
      S {set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]}
      N {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]}
    }
    lassign $strip x1 y1 x2 y2
    set blocked [expr {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]}]
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && $x1 < [$near xMax] && [$near xMin] < $x2 && $y1 < [$near yMax] && [$near yMin] < $y2} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend facing "[$inst getName] $side"
    }
  }
}
if {$level ne "llc_slice"} {
  verdict macro_pin_room [expr {![llength $facing]}] "[llength $facing] macro pin edges without $partition_keepout um of room [lrange $facing 0 4]"
}

# Keep-outs
# Rows decide where any placer, legalizer or repair step may put a cell, so the keep-outs are held on the rows: a
# row may reach into a keep-out only where a hard placement blockage covers it.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc uncovered {x1 y1 x2 y2} {
  foreach box $::blockages {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
      return 0
    }
  }
  return 1
}

proc rows_into {x1 y1 x2 y2} {
  set found {}
  foreach row $::rows {
    set box [$row getBBox]
    set ix1 [expr {max($x1, [$box xMin])}]
    set iy1 [expr {max($y1, [$box yMin])}]
    set ix2 [expr {min($x2, [$box xMax])}]
    set iy2 [expr {min($y2, [$box yMax])}]
    if {$ix1 < $ix2 && $iy1 < $iy2 && [uncovered $ix1 $iy1 $ix2 $iy2]} {
      lappend found [$row getName]
    }
  }
  return $found
}

set crowded {}
set reach [expr {round($partition_keepout * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set found [rows_into [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  if {[llength $found]} {
    lappend crowded "[$macro getName] ([llength $found] rows)"
  }
}
verdict keepouts [expr {![llength $crowded]}] "[llength $crowded] macros with rows within $partition_keepout um [lrange $crowded 0 4]"

# Partitions and channels of the top
if {$level eq "llc_slice"} {
  set turned {}
  foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  verdict partition_orientation [expr {![llength $turned]}] "[llength $turned] partitions not in R0 [lrange $turned 0 4]"

  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set widths {}
  set wide {}
  set filled {}
  for {set i 0} {$i < [llength $ordered] - 1} {incr i} {
    set west [[lindex $ordered $i] getBBox]
    set east [[lindex $ordered [expr {$i + 1}]] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    lappend widths [format %.2f $gap]
    if {$gap > $channel_limit + 1e-6 || $gap < 0} {
      lappend wide "[[lindex $ordered $i] getName]-[[lindex $ordered [expr {$i + 1}]] getName] [format %.2f $gap]"
    }
    set low [expr {max([$west yMin], [$east yMin])}]
    set high [expr {min([$west yMax], [$east yMax])}]
    if {[llength [rows_into [$west xMax] $low [$east xMin] $high]]} {
      lappend filled "[[lindex $ordered $i] getName]-[[lindex $ordered [expr {$i + 1}]] getName]"
    }
  }
  verdict channels [expr {![llength $wide]}] "channels [join $widths {, }] um wide, limit $channel_limit um [lrange $wide 0 4]"
  verdict channel_rows [expr {![llength $filled]}] "[llength $filled] channels with open rows [lrange $filled 0 4]"

  # Partition abstracts stay below the top's own layers
  set high_shapes {}
  foreach inst $macros {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[layer_number [[$box getTechLayer] getName]] > [layer_number $partition_layer]} {
            lappend high_shapes "[$master getName]/[$mterm getName]"
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $partition_layer]} {
        lappend high_shapes "[$master getName] obstruction"
      }
    }
  }
  verdict partition_layers [expr {![llength $high_shapes]}] "[llength [lsort -unique $high_shapes]] partition shapes above $partition_layer [lrange [lsort -unique $high_shapes] 0 4]"
}

# Scan chains
# A chain runs from scan_in[k] through SI and the flop's output to the next SI, across buffers and inverters,
# and ends at scan_out[k]. At the top, chains 4 to 23 pass through the partitions' own scan ports.
proc is_scan_flop {master} {
  expr {[$master findMTerm SI] ne "NULL"}
}

# Flip-flops by the kit's names; those with an asynchronous set or reset are the synchronizers, kept off the chains
proc is_flop {master} {
  expr {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]}
}

proc is_synchronizer {master} {
  expr {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"}
}

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$master isBlock] && ![is_flop $master]}
}

# The scan sinks of a net: {scan flop SI}, {partition scan_in[j]} or {port NAME}, across repeaters
proc scan_sinks {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list partition $inst $pin]
        }
      } elseif {[is_scan_flop $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc flop_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set on_chain {}
set broken {}
set lengths {}
set chains $chains_expected
for {set k 0} {$k < $chains} {incr k} {
  set start [$block findBTerm "scan_in\[$k\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend broken "chain $k has no scan_in"
    continue
  }
  set net [$start getNet]
  set length 0
  set end ""
  while {1} {
    set sinks [scan_sinks $net]
    set next [lsearch -all -inline -index 0 $sinks flop]
    set through [lsearch -all -inline -index 0 $sinks partition]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $next] + [llength $through] > 1} {
      set end "forks at [$net getName]"
      break
    }
    if {[llength $next] == 1} {
      set inst [lindex $next 0 1]
      if {[$inst getName] in $on_chain} {
        set end "meets [$inst getName] twice"
        break
      }
      lappend on_chain [$inst getName]
      incr length
      set net [flop_output_net $inst]
      if {$net eq "NULL"} {
        set end "stops at [$inst getName]"
        break
      }
      continue
    }
    if {[llength $through] == 1} {
      lassign [lindex $through 0] kind inst pin
      # Top chains 0-11, tag 12-23, bank n from 24 + 4n
      if {$k < 24} {
        set owner [expr {$k < 12 ? "top" : "u_tag"}]
        set local [expr {$k % 12}]
      } else {
        set owner "u_bank[expr {($k - 24) / 4}]"
        set local [expr {$k % 4}]
      }
      if {[$inst getName] ne $owner || $pin ne "scan_in\[$local\]"} {
        set end "enters [$inst getName]/$pin"
        break
      }
      set out [$inst findITerm [string map {scan_in scan_out} $pin]]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        set end "stops in [$inst getName]"
        break
      }
      lappend lengths "$k:[$inst getName]"
      set net [$out getNet]
      continue
    }
    set names [lmap port $ports {lindex $port 1}]
    if {"scan_out\[$k\]" in $names} {
      set end ok
    } elseif {[llength $ports]} {
      set end "ends at [lindex $ports 0 1]"
    } else {
      set end "stops at [$net getName]"
    }
    break
  }
  if {$end ne "ok"} {
    lappend broken "chain $k $end"
  } elseif {$length >= $chain_limit} {
    lappend broken "chain $k holds $length flops"
  }
  lappend lengths "$k:$length"
}
puts "check_floorplan: chain lengths [join $lengths { }]"
verdict chains [expr {![llength $broken]}] "[llength $broken] of $chains chains broken or too long [lrange $broken 0 3]"

set unscanned {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![is_flop $master] || [is_synchronizer $master]} {
    continue
  }
  if {![is_scan_flop $master] || [$inst getName] ni $on_chain} {
    lappend unscanned [$inst getName]
  }
}
verdict flops_on_chains [expr {![llength $unscanned]}] "[llength $unscanned] flops off the chains [lrange $unscanned 0 4]"

# Spare cells
# The flow's settings give each cluster's groups and the mix of a group. Every spare must be there with its master,
# every data input tied, and no output may reach anything but the scan chains. A layout made by a metal change
# names the spares that it uses in CHECK_SPARES_USED: those are counted, and each must drive a load with no input
# left open.
set spare_text ""
if {[dict exists $settings ${level}_spares]} {
  set spare_text [dict get $settings ${level}_spares]
}
set spare_clusters {}
set spare_mix {}
regexp {SPARE_CLUSTERS="([^"]*)"} $spare_text -> spare_clusters
regexp {SPARE_MIX="([^"]*)"} $spare_text -> spare_mix
regexp {SPARE_FLAVOUR=(\S+)} $spare_text -> spare_flavour
set spares_used [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : {}}]
verdict spare_setting [expr {[llength $spare_clusters] && [llength $spare_mix] && [info exists spare_flavour]}] \
  "${level}_spares names [llength $spare_clusters] clusters and [llength $spare_mix] masters a group"

# Loads of a net other than the scan path, across repeaters
proc functional_loads {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        continue
      } elseif {[is_scan_flop $master] && $pin eq "SI"} {
        continue
      } elseif {[is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      } else {
        lappend found "[$inst getName]/$pin"
      }
    }
  }
  return $found
}

# Sort the spares by cluster and master
set spare_found [dict create]
set untied {}
set used {}
set unused_listed $spares_used
set spare_total 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+)_[0-9]+$} [$inst getName] -> cluster]} {
    continue
  }
  incr spare_total
  set master [$inst getMaster]
  dict incr spare_found "$cluster [$master getName]"
  set listed [expr {[$inst getName] in $spares_used}]
  if {$listed} {
    set loaded 0
    set floating 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        set floating 1
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [functional_loads [$iterm getNet]]]} {
        set loaded 1
      }
    }
    if {$loaded && !$floating} {
      set unused_listed [lsearch -all -inline -not -exact $unused_listed [$inst getName]]
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$pin in {CLK SE SI}} {
        if {$net eq "NULL"} {
          lappend untied "[$inst getName]/$pin"
        }
        continue
      }
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied "[$inst getName]/$pin"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [functional_loads $net]]} {
      lappend used "[$inst getName]/$pin"
    }
  }
}

# Count each cluster against its groups and mix
foreach cluster $spare_clusters {
  lassign [split $cluster :] name groups
  set missing {}
  set expected 0
  set count 0
  foreach entry $spare_mix {
    lassign [split $entry :] cell per_group
    set master ${cell}_ASAP7_75t_$spare_flavour
    set want [expr {$groups * $per_group}]
    set have [expr {[dict exists $spare_found "$name $master"] ? [dict get $spare_found "$name $master"] : 0}]
    incr expected $want
    incr count $have
    if {$have != $want} {
      lappend missing "$cell $have of $want"
    }
  }
  verdict spares_$name [expr {$count == $expected && ![llength $missing]}] \
    "$count spares of $expected in $groups groups [lrange $missing 0 4]"
}
verdict spare_inputs [expr {$spare_total && ![llength $untied]}] \
  "[llength $untied] spare inputs not tied or not joined [lrange $untied 0 4]"
verdict spare_outputs [expr {$spare_total && ![llength $used]}] \
  "[llength $used] spare outputs with a load off the scan chains [lrange $used 0 4]"
verdict spares_used [expr {![llength $unused_listed]}] \
  "[llength $spares_used] spares used by a metal change, [llength $unused_listed] of them missing, unloaded or with an open input [lrange $unused_listed 0 4]"

# Names shared by an instance and a net
# A Verilog netlist cannot declare a wire and an instance of one name, so a netlist written from such a layout is
# unreadable downstream.
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set shared {}
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    lappend shared [$inst getName]
  }
}
verdict names_distinct [expr {![llength $shared]}] "[llength $shared] instances named as a net [lrange $shared 0 4]"
puts "check_floorplan: $spare_total spare cells, [llength $spares_used] of them used"

# Report
puts "check_floorplan: $level $passed passed, $failed failed, $listed open"
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
