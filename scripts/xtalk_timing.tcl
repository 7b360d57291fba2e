# Crosstalk bound of one level

# Read the arguments
foreach name {XTALK_NAME XTALK_SCALE PYTHON_EXE LEVEL RESULTS REPORT_DIR SIGNOFF_MODE CORNER LEF_FILES LIB_FILES
    SDC_FILE PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "xtalk: $name is not set"
    exit 2
  }
}
set run xtalk/$::env(XTALK_NAME)/$::env(SIGNOFF_MODE)/$::env(CORNER)
set scale $::env(XTALK_SCALE)
set check [dict get {slow setup fast hold} $::env(CORNER)]
set delay [dict get {setup max hold min} $check]

# Stop on a missing input
set spef_source [expr {[info exists ::env(XTALK_SPEF)] ? $::env(XTALK_SPEF) : ""}]
set inputs [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(SDC_FILE) $::env(RESULTS)/final.def \
  $::env(PLATFORM_DIR)/rcx_patterns.rules scripts/xtalk_spef.py $spef_source]
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL $run/inputs: [llength $missing] missing [join $missing {, }]"
  exit 2
}
puts "xtalk: $run with coupling x$scale, $check check"

# Time the final layout as the flow does, on a copy of the extraction with the coupling scaled
# XTALK_SPEF names another extraction of the same layout, such as sign-off's, to scale in place of the flow's.
file mkdir $::env(REPORT_DIR)
set ::env(PARASITICS_FILTER) [list $::env(PYTHON_EXE) scripts/xtalk_spef.py --scale $scale \
  --table $::env(REPORT_DIR)/nets.tsv]
if {$spef_source ne ""} {
  lappend ::env(PARASITICS_FILTER) --parasitics $spef_source
}
if {[catch {source flow/scripts/timing.tcl} error]} {
  puts "FAIL $run/timing: $error"
  exit 2
}
source scripts/xtalk_paths.tcl

# Write the routed length of every net
report_wire_length -net * -detailed_route -file $reports/lengths.csv

# Check that every loaded driver has parasitics
# Drivers without a load, such as unused SRAM outputs, need none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unread {}
set section ""
set declared [dict create]
set listed [dict create unannotated 0 partial 0]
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
    dict incr listed $section
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
      lappend unread "unknown driver $name"
      continue
    }
    set loads 0
    foreach pin [get_fanout -from $object -pin_levels 1] {
      if {[get_full_name $pin] ne $name && ([get_property $pin direction] eq "input"
          || ([get_property $pin is_port] && [get_property $pin direction] eq "output"))} {
        incr loads
      }
    }
    if {$section eq "partial" || $loads} {
      lappend unannotated $name
    }
  } else {
    lappend unread $line
  }
}
foreach section {unannotated partial} {
  if {![dict exists $declared $section] || [dict get $declared $section] != [dict get $listed $section]} {
    lappend unread "the $section drivers are not listed in full"
  }
}

# List the failing paths with their nets
if {[catch {
  xtalk_read_couplings $reports/nets.tsv ""
  xtalk_read_lengths $reports/lengths.csv ""
} error]} {
  puts "FAIL $run/tables: $error"
  exit 2
}
if {[catch {xtalk_failing_paths $check $reports/failing_paths.tsv} listed]} {
  puts "FAIL $run/paths: $listed"
  puts $::errorInfo
  exit 2
}
lassign $listed failing unknown
set counted [sta::endpoint_violation_count $delay]
set wns [worst_slack -$delay]
set tns [total_negative_slack -$delay]
set endpoints [sta::endpoint_count]

# Judge the run
# The timer's own count of violating endpoints must match the list, so that no failing path goes unlisted.
set faults {}
if {abs($wns) > 1e6 || !$endpoints} {
  lappend faults "no timed endpoint"
}
if {$counted != $failing} {
  lappend faults "the timer counts $counted violating endpoints, the list $failing"
}
if {[llength $unknown]} {
  lappend faults "[llength $unknown] nets without a length or coupling figure[xtalk_examples $unknown]"
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] loaded drivers without parasitics[xtalk_examples $unannotated]"
}
if {[llength $unread]} {
  lappend faults "[llength $unread] annotation lines unread[xtalk_examples $unread]"
}
set passed [expr {!$failing && ![llength $faults]}]
set text [format "WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing with coupling x%s" $wns $tns $failing \
  $endpoints $scale]
if {[llength $faults]} {
  append text ", [join $faults {, }]"
}
xtalk_write_summary $reports/xtalk_summary.txt [dict create run $run check $check scale $scale \
  wns_ps [format %.1f $wns] tns_ps [format %.1f $tns] failing_endpoints $failing endpoints $endpoints \
  faults [llength $faults] verdict [expr {$passed ? "PASS" : "FAIL"}]]
puts "[expr {$passed ? "PASS" : "FAIL"}] $run/$check: $text"
exit [expr {$passed ? 0 : 1}]
