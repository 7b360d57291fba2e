# Spare cell picture

set results $::env(RESULTS)
set resolution $::env(PICTURE_RESOLUTION)
set picture $::env(PICTURE)

# Read the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $results/final.def
set block [ord::get_db_block]
proc microns {value} {
  ord::dbu_to_microns $value
}

# Colour each cluster's spares and ties
# The numbers are the viewer's highlight groups, in the order of SPARE_CLUSTERS: red, yellow, cyan, dark green,
# green, the group 3 colour and the group 6 colour. The partitions are filled in blue.
set colours {4 1 2 5 0 3 6}
set clusters {}
foreach entry $::env(SPARE_CLUSTERS) {
  lappend clusters [lindex [split $entry :] 0]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 7
    continue
  }
  if {![regexp {^(?:tie_)?spare_([a-z]+)_[0-9]+$} [$inst getName] -> cluster]} {
    continue
  }
  set index [lsearch -exact $clusters $cluster]
  if {$index < 0} {
    error "picture: [$inst getName] belongs to no cluster of SPARE_CLUSTERS"
  }
  gui::highlight_inst [$inst getName] [lindex $colours $index]
  set box [$inst getBBox]
  dict lappend places $cluster [microns [$box xMin]] [microns [$box yMin]]
}

# Label each cluster beside its cells
set die [$block getDieArea]
set text_size [expr {int(6 / $resolution)}]
foreach cluster $clusters {
  set x 0.0
  set y 0.0
  set count 0
  foreach {cell_x cell_y} [dict get $places $cluster] {
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  if {$y + 14 < [microns [$die yMax]]} {
    add_label -position [list $x [expr {$y + 6}]] -anchor "bottom center" -color white -size $text_size $cluster
  } else {
    add_label -position [list $x [expr {$y - 6}]] -anchor "top center" -color white -size $text_size $cluster
  }
  puts [format "picture: %s, %d cells about (%.1f, %.1f) um" $cluster $count $x $y]
}

# Draw the cells and partitions without wires or the grid, west of PICTURE_EAST um
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
save_image -resolution $resolution -area [list 0 0 $::env(PICTURE_EAST) [microns [$die yMax]]] $picture

# Fix the colours
set palette {000000 000064 78787b ffffff 006400 ffff00 00ffff ff0000 00ff00}
puts [exec $::env(PYTHON_EXE) flow/scripts/picture_colours.py $picture {*}$palette 2>@1]
puts "picture: $picture"
