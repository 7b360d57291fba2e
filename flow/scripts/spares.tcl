# Spare cells

# Settings
# SPARE_CLUSTERS lists NAME:GROUPS:PATTERNS, the patterns (joined by +) being the names of the registers that the cluster serves.
# An optional fourth field, X in um, places the cluster at that x instead of its registers' median, for a cluster
# that must stand at a given point of a long route.
# SPARE_MIX lists MASTER:COUNT for one group, and every master takes the flavour SPARE_FLAVOUR.
set block [ord::get_db_block]
set db [ord::get_db]
set flavour $::env(SPARE_FLAVOUR)
set spare_pitch_x 1.512
set spare_pitch_y 1.08

# Centre and clock of the registers that match a list of patterns, in dbu
# The median is taken on each axis, so that a few registers far from the rest do not pull the cluster away. The
# clock is the net on most of their clock pins, so a spare flop joins the domain and the gating of the logic that
# it serves.
proc spare_centre {block patterns} {
  set xs {}
  set ys {}
  set clocks [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
          dict incr clocks [[$clock getNet] getName]
        }
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no register matches $patterns"
  }
  if {[dict size $clocks] == 0} {
    error "spares: no register of $patterns has a clock"
  }
  set middle [expr {[llength $xs] / 2}]
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
  list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] [llength $xs] \
    [$block findNet $clock]
}

# Net of a port
proc spare_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  return [$bterm getNet]
}

# Read the group's mix
set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] cell count
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$flavour"
  }
  lappend mix $master $count
}

# Create the spares of each cluster beside its registers
# Spare flops are clock sinks of their registers' clock and carry the scan enable, so the tree and the chains take
# them in like any other flop. The cells are locked until incremental placement is over, and only then legalized. The
# other spares are kept from repair once their inputs are tied.
set scan_enable [spare_port_net $block scan_en]
set core [$block getCoreArea]
set total 0
foreach cluster $::env(SPARE_CLUSTERS) {
  lassign [split $cluster :] name groups patterns place_x
  lassign [spare_centre $block [split $patterns +]] centre_x centre_y registers clock_net
  if {$place_x ne ""} {
    set centre_x [ord::microns_to_dbu $place_x]
  }

  # Lay the cluster out in rows around its centre
  set cells {}
  for {set group 0} {$group < $groups} {incr group} {
    foreach {master count} $mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend cells $master
      }
    }
  }
  set columns [expr {int(ceil(sqrt([llength $cells] * $spare_pitch_y / $spare_pitch_x)))}]
  set rows [expr {int(ceil(double([llength $cells]) / $columns))}]
  set pitch_x [ord::microns_to_dbu $spare_pitch_x]
  set pitch_y [ord::microns_to_dbu $spare_pitch_y]
  set left [expr {max([$core xMin], min([$core xMax] - $columns * $pitch_x, $centre_x - $columns * $pitch_x / 2))}]
  set bottom [expr {max([$core yMin], min([$core yMax] - $rows * $pitch_y, $centre_y - $rows * $pitch_y / 2))}]

  set index 0
  foreach master $cells {
    set inst [odb::dbInst_create $block $master "spare_${name}_$index"]
    $inst setLocation [expr {$left + ($index % $columns) * $pitch_x}] [expr {$bottom + ($index / $columns) * $pitch_y}]
    $inst setPlacementStatus LOCKED
    if {[$master isSequential]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
    }
    incr index
  }
  puts [format "spares: %s, %d cells in %d groups at (%.1f, %.1f) um, %s of %d registers, clock %s" \
    $name $index $groups [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] \
    [expr {$place_x eq "" ? "the median" : "the given x and the median y"}] $registers [$clock_net getName]]
  incr total $index
}
puts "spares: $total cells"
