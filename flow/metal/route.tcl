# Metal stage routing

set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# Read the layout with every untouched net held as special wiring
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $results/metal_held.def
set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr open_nets
  }
}
puts "metal: $open_nets nets to route, the rest held"

# Route the touched nets on the level's layers
# The nets that cross the top keep to its upper layers, whose wires have the least resistance: those that the spare
# repeaters drive, and those read far from any spare that could repeat them.
set_routing_layers -signal $::env(METAL_SIGNAL_LAYERS)
source $results/metal_patch.tcl
if {[llength $metal_long_nets]} {
  set_net_routing -layers $::env(METAL_LONG_LAYERS) [get_nets $metal_long_nets]
  puts "metal: [llength $metal_long_nets] long nets on $::env(METAL_LONG_LAYERS)"
}

# Space the touched nets off their neighbours
# The held clock nets are special wiring here and lose their rule, so the router would lay a new wire on the track
# beside a clock wire: in run metal-11 a far input coupled 13.5 fF onto the divider's clock and delayed it by 5 ps.
# Every touched net keeps twice the least spacing, as the clock tree's rule does. The nets that cross the top keep
# four times on M6 and M7, where coupling had been a third of the far inputs' load and their slew is the limit.
create_ndr -name metal_spacing -spacing $::env(METAL_SPACING)
create_ndr -name metal_long_spacing -spacing $::env(METAL_LONG_SPACING)
foreach name $metal_touched_nets {
  set rule [expr {[lsearch -exact $metal_long_nets $name] < 0 ? "metal_spacing" : "metal_long_spacing"}]
  assign_ndr -ndr $rule -net $name
}
puts "metal: touched nets spaced $::env(METAL_SPACING), long ones $::env(METAL_LONG_SPACING)"

foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/metal_congestion.rpt -verbose

# Route in detail without timing
# Antennas are cured by metal alone, since a diode or repeater would be a new cell.
detailed_route -no_timing -bridge_antennas -output_drc $reports/metal_route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $results/metal_routed.def

# Count what the router left on the routed nets
# A violation between held nets and cells alone is left out here: the held nets are special wiring in this session,
# which the router checks against the partitions' pins otherwise than the same nets as signal wiring. The final
# layout is checked whole after the splice.
set violations 0
set held_only 0
if {[file exists $reports/metal_route_drc.rpt]} {
  set handle [open $reports/metal_route_drc.rpt]
  set text [read $handle]
  close $handle
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set routed 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set routed 1
      }
    }
    if {$routed} {
      incr violations
    } else {
      incr held_only
    }
  }
}
puts "metal: $violations violations on the routed nets, $held_only between held nets and cells alone"
if {$violations > 0} {
  error "metal: the router left $violations violations on the routed nets"
}
