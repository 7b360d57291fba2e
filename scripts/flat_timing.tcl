# Flat timing across the hierarchy

# Read the arguments
foreach name {FLAT_MODE CORNER LEF_FILES LIB_FILES SDC_FILE TOP_NETLIST TOP_SPEF PARTITION_NETLISTS PARTITION_SPEFS
    REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: $name is not set"
    exit 2
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(CORNER)
set run $mode/$corner
set reports $::env(REPORT_DIR)
set top_source [expr {[info exists ::env(TOP_SOURCE)] ? $::env(TOP_SOURCE) : "final layout"}]
if {$mode ni {func shift}} {
  puts "flat_timing: unknown mode $mode"
  exit 2
}
file mkdir $reports

# Instance and file of each partition's parasitics
set partition_spefs {}
foreach word $::env(PARTITION_SPEFS) {
  if {![regexp {^([^=]+)=(.+)$} $word -> instance file]} {
    puts "flat_timing: PARTITION_SPEFS entry $word is not INSTANCE=FILE"
    exit 2
  }
  dict set partition_spefs $instance $file
}

# Stop on a missing input
# Every file is checked before anything is read, so that a run on a half-built tree fails at once.
set inputs [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(SDC_FILE) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
  $::env(PARTITION_NETLISTS) [dict values $partition_spefs]]
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL flat/$run/inputs: [llength $missing] missing [join $missing {, }]"
  exit 2
}
puts "flat_timing: $run, top from the $top_source"

# Collect verdicts
set passed 0
set failed 0
proc verdict {item ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS flat/$::run/$item: $text"
  } else {
    incr ::failed
    puts "FAIL flat/$::run/$item: $text"
  }
}

# Read the kit and the SRAM views
# The kit's cells come first because the first Liberty file read sets the time unit, and the SRAM views are in ns.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Link the three levels
# The top instantiates llc_bank and llc_tag, whose modules come from the partitions' own netlists.
read_verilog $::env(TOP_NETLIST)
foreach netlist $::env(PARTITION_NETLISTS) {
  read_verilog $netlist
}
link_design -hier llc_slice
set instances [lsort [lmap cell [get_cells -filter "is_hierarchical == 1" *] {get_full_name $cell}]]
foreach instance [dict keys $partition_spefs] {
  if {$instance ni $instances} {
    puts "FAIL flat/$run/inputs: no partition instance $instance in the linked design"
    exit 2
  }
}
puts "flat_timing: partitions [join $instances {, }]"

# Read the parasitics
read_spef $::env(TOP_SPEF)
dict for {instance file} $partition_spefs {
  read_spef -path $instance $file
}

# Read the constraints of the mode
# The port budgets then count from the mean clock arrival over the registers of every level.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Level of a pin, port or instance name
proc owner {name} {
  set parts [split $name /]
  if {[llength $parts] > 1 && [lindex $parts 0] in $::instances} {
    return [lindex $parts 0]
  }
  return top
}

# Pins or ports that a driver feeds, past itself
proc load_count {object} {
  set count 0
  foreach pin [get_fanout -from $object -pin_levels 1] {
    if {[get_full_name $pin] ne [get_full_name $object] && [get_property $pin direction] eq "input"} {
      incr count
    }
    if {[get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr count
    }
  }
  return $count
}

# First few names of a list, for a verdict line
proc examples {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? {, ...} : {}}])"
}

proc find_object {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports -quiet $name]
  }
  return $found
}

# Parasitic annotation
# A driver without parasitics fails unless it feeds nothing, as unused SRAM and full-adder outputs do.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set handle [open $reports/annotation.txt w]
puts $handle $text
close $handle
set section ""
set declared [dict create]
set listed [dict create unannotated {} partial {}]
set unparsed {}
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set declared $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set declared $section $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } else {
    lappend unparsed $line
  }
}
set loaded {}
set unloaded 0
foreach name [dict get $listed unannotated] {
  set object [find_object $name]
  if {![llength $object]} {
    lappend unparsed "unknown driver $name"
  } elseif {[load_count $object]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
set partial [dict get $listed partial]
set complete [expr {[dict exists $declared unannotated] && [dict exists $declared partial]
  && [dict get $declared unannotated] == [llength [dict get $listed unannotated]]
  && [dict get $declared partial] == [llength $partial]}]
verdict annotation [expr {$complete && ![llength $unparsed] && ![llength $loaded] && ![llength $partial]}] \
  "[llength $loaded] loaded drivers without parasitics[examples $loaded], [llength $partial] annotated in\
  part[examples $partial], $unloaded with no load, [llength $unparsed] lines unread[examples $unparsed]"

# Constraint coverage
# An input without an input delay passes only where a set_max_delay bounds its paths (the resets), and an
# unconstrained endpoint only where it is an input port that feeds nothing (reserved request bits).
with_output_to_variable text {check_setup -verbose}
set handle [open $reports/check_setup.txt w]
puts $handle $text
close $handle
set groups {}
set unparsed {}
set header ""
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line -> count header]} {
    lappend groups [list $header $count {}]
  } elseif {$header ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set last [lindex $groups end]
    lset groups end [list [lindex $last 0] [lindex $last 1] [concat [lindex $last 2] [list $name]]]
  } else {
    lappend unparsed $line
  }
}
set faults {}
set bounded {}
set unused {}
foreach group $groups {
  lassign $group header count names
  if {$count != [llength $names]} {
    lappend faults "$header: $count declared, [llength $names] listed"
    continue
  }
  foreach name $names {
    if {$header eq "input ports missing set_input_delay" && [llength [get_ports -quiet $name]]} {
      set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
      if {[llength $ends] && abs([get_property [lindex $ends 0] slack]) < 1e6} {
        lappend bounded $name
        continue
      }
    } elseif {$header eq "unconstrained endpoints" && [llength [get_ports -quiet $name]]
        && [get_property [get_ports $name] direction] eq "input" && ![load_count [get_ports $name]]} {
      lappend unused $name
      continue
    }
    lappend faults "$header: $name"
  }
}
foreach line $unparsed {
  lappend faults "unread: $line"
}
verdict constrained [expr {![llength $faults]}] \
  "[llength $faults] faults[examples $faults], [llength $bounded] inputs bounded by set_max_delay[examples $bounded],\
  [llength $unused] unused inputs"

# Worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/hold.txt

# Slack of every endpoint
# One path per endpoint, its worst, gives the slack by level and the paths whose two ends lie in different levels.
set owners [concat top $instances]
set summary [open $reports/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "top_source $top_source"
foreach check {setup hold} delay {max min} {
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  foreach name $owners {
    set endpoints($name) 0
    set worst($check,$name) 1e30
    set negative($name) 0.0
    set crossed($name) 0
    set crossed_worst($name) 1e30
  }
  set paths {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$check eq "setup"} {
      set timed([get_full_name [get_property $end endpoint]]) 1
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set from [owner $start]
    set to [owner $finish]
    incr endpoints($to)
    set worst($check,$to) [expr {min($worst($check,$to), $slack)}]
    if {$slack < 0} {
      set negative($to) [expr {$negative($to) + $slack}]
    }
    if {$from ne $to} {
      incr crossed($to)
      set crossed_worst($to) [expr {min($crossed_worst($to), $slack)}]
    }
    lappend paths [list $slack $start $finish]
  }

  puts $summary "${check}_wns_ps [format %.1f $wns]"
  puts $summary "${check}_tns_ps [format %.1f $tns]"
  puts $summary "${check}_endpoints [llength $ends]"
  foreach name $owners {
    puts $summary [format "%s_%s endpoints %d worst_ps %s tns_ps %.1f crossing %d crossing_worst_ps %s" $check $name \
      $endpoints($name) [expr {$endpoints($name) ? [format %.1f $worst($check,$name)] : "none"}] $negative($name) \
      $crossed($name) [expr {$crossed($name) ? [format %.1f $crossed_worst($name)] : "none"}]]
  }
  foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
    lassign $path slack start finish
    puts $summary [format "%s_path %.1f %s -> %s" $check $slack $start $finish]
  }

  set empty [expr {![llength $ends] || abs($wns) > 1e6}]
  verdict $check [expr {!$empty && $wns >= 0}] \
    "worst slack [format %.1f $wns] ps, TNS [format %.1f $tns] ps over [llength $ends] endpoints"
}

# Endpoints fed across a boundary
# Each partition's inputs reach the endpoints inside it, and its outputs those of the top, so every timed endpoint
# that a path reaches across a partition edge is counted once, whether or not that path is its worst. The walk also
# returns outputs that feed nothing, which are no endpoints and are dropped.
set crossing [dict create]
foreach instance $instances {
  set inputs [get_pins -filter "direction == input" $instance/*]
  set inputs [lsearch -all -inline -not [lmap pin $inputs {get_full_name $pin}] $instance/clk]
  set reached [concat [get_fanout -from [get_pins $inputs] -endpoints_only] \
    [get_fanout -from [get_pins -filter "direction == output" $instance/*] -endpoints_only]]
  foreach pin $reached {
    if {[info exists timed([get_full_name $pin])]} {
      dict set crossing [get_full_name $pin] 1
    }
  }
}
set by_owner [dict create]
foreach name $owners {
  dict set by_owner $name 0
}
foreach name [dict keys $crossing] {
  dict incr by_owner [owner $name]
}
puts $summary "boundary_endpoints [dict size $crossing]"
dict for {name count} $by_owner {
  puts $summary "boundary_endpoints_$name $count"
}

# Clock insertion and skew by level
# Late and early arrival at every register clock pin, derates included and without reconvergence credit.
set latency [dict create]
foreach pin [all_registers -clock_pins] {
  set clock [lindex [lmap item [get_property $pin clocks] {get_name $item}] 0]
  if {$clock eq ""} {
    continue
  }
  set key "[owner [get_full_name $pin]] $clock"
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![dict exists $latency $key]} {
    dict set latency $key [list 0 0.0 1e30 -1e30 1e30 -1e30]
  }
  lassign [dict get $latency $key] count sum early_min early_max late_min late_max
  dict set latency $key [list [incr count] [expr {$sum + ($early + $late) / 2}] [expr {min($early_min, $early)}] \
    [expr {max($early_max, $early)}] [expr {min($late_min, $late)}] [expr {max($late_max, $late)}]]
}
set handle [open $reports/clocks.txt w]
puts $handle [format "%-8s %-8s %9s %9s %9s %9s %9s" level clock registers mean_ps early_ps late_ps spread_ps]
foreach key [lsort [dict keys $latency]] {
  lassign $key name clock
  lassign [dict get $latency $key] count sum early_min early_max late_min late_max
  set mean [expr {$sum / $count}]
  puts $handle [format "%-8s %-8s %9d %9.1f %9.1f %9.1f %9.1f" $name $clock $count $mean $early_min $late_max \
    [expr {$late_max - $early_min}]]
  puts $summary [format "clock_%s_%s registers %d mean_ps %.1f early_ps %.1f late_ps %.1f spread_ps %.1f" $name $clock \
    $count $mean $early_min $late_max [expr {$late_max - $early_min}]]
}
puts $handle ""
close $handle
report_clock_skew -setup -digits 1 >> $reports/clocks.txt
report_clock_skew -hold -digits 1 >> $reports/clocks.txt
report_clock_latency -digits 1 >> $reports/clocks.txt

# Hold against each partition alone
# The partition's own final timing of the same mode and corner gives its worst hold slack, for comparison only.
if {[info exists ::env(PARTITION_SUMMARIES)]} {
  foreach word $::env(PARTITION_SUMMARIES) {
    regexp {^([^=]+)=(.+)$} $word -> instance file
    set alone none
    if {[file exists $file]} {
      set handle [open $file]
      regexp -line {^hold_wns_ps (\S+)$} [read $handle] -> alone
      close $handle
    }
    puts $summary [format "hold_alone_%s flat_ps %.1f alone_ps %s" $instance $worst(hold,$instance) $alone]
  }
}
close $summary

# Run an added check in this session
if {[info exists ::env(FLAT_EXTRA_CHECK)]} {
  source $::env(FLAT_EXTRA_CHECK)
}

# Print the summary
set handle [open $reports/summary.txt]
puts [read $handle]
close $handle
puts "flat_timing: $run $passed passed, $failed failed"
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
