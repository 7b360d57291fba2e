# Crosstalk bound of the flat design

source scripts/xtalk_paths.tcl

# Judge the check of this corner
# The flat timing's session runs this at its end, and a proc keeps the names apart from the session's own.
proc xtalk_flat_check {} {
  set check [dict get {slow setup fast hold} $::corner]
  set delay [dict get {setup max hold min} $check]
  set scale $::env(XTALK_SCALE)

  # Read the net tables of every level
  # Each entry is PREFIX=FILE, with the partition's instance as the prefix and none for the top.
  if {[catch {
    foreach {variable reader} {XTALK_COUPLINGS xtalk_read_couplings XTALK_LENGTHS xtalk_read_lengths} {
      foreach word $::env($variable) {
        if {![regexp {^([^=]*)=(.+)$} $word -> prefix file]} {
          error "xtalk: $variable entry $word is not PREFIX=FILE"
        }
        $reader $file $prefix
      }
    }
  } error]} {
    verdict xtalk_tables 0 $error
    return
  }

  # List the failing paths with their nets
  # The timer's own count of violating endpoints must match the list, so that no failing path goes unlisted.
  if {[catch {xtalk_failing_paths $check $::reports/failing_paths.tsv} listed]} {
    verdict xtalk_paths 0 $listed
    return
  }
  lassign $listed failing unknown
  set counted [sta::endpoint_violation_count $delay]
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  set endpoints [sta::endpoint_count]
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
  set ok [expr {!$failing && ![llength $faults]}]
  set text [format "WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing with coupling x%s" $wns $tns $failing \
    $endpoints $scale]
  if {[llength $faults]} {
    append text ", [join $faults {, }]"
  }

  # Write the summary, whose verdict also holds the flat timing's own
  xtalk_write_summary $::reports/xtalk_summary.txt [dict create run xtalk/flat/$::mode/$::corner check $check \
    scale $scale wns_ps [format %.1f $wns] tns_ps [format %.1f $tns] failing_endpoints $failing \
    endpoints $endpoints faults [llength $faults] verdict [expr {$ok && !$::failed ? "PASS" : "FAIL"}]]
  verdict xtalk_$check $ok $text
}

xtalk_flat_check
