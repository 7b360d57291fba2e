#!/usr/bin/env tclsh
# Placement slack check

set summary_file $::env(SLACK_SUMMARY)
set level $::env(SLACK_LEVEL)
set period $::env(SLACK_PERIOD_PS)
set share $::env(SLACK_SHARE_PCT)
puts "place_slack: $level from $summary_file"

# Read the placement summary
# A missing file or figure stops the check with exit 2, which is never a pass.
if {[catch {open $summary_file} handle]} {
  puts "place_slack: cannot read $summary_file"
  exit 2
}
set figures [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
    dict set figures $key $value
  }
}
close $handle
foreach key {level setup_wns_ps setup_tns_ps} {
  if {![dict exists $figures $key]} {
    puts "place_slack: $summary_file has no $key"
    exit 2
  }
}
if {[dict get $figures level] ne $level} {
  puts "place_slack: $summary_file is of [dict get $figures level], not $level"
  exit 2
}
set wns [dict get $figures setup_wns_ps]
set tns [dict get $figures setup_tns_ps]
if {![string is double -strict $wns] || ![string is double -strict $tns]} {
  puts "place_slack: setup slack '$wns', '$tns' is not a number"
  exit 2
}

# Judge the worst setup slack
set floor [expr {-$share / 100.0 * $period}]
set text [format "setup slack %.1f ps, total %.1f ps, against a floor of %.1f ps" $wns $tns $floor]
if {$wns >= $floor} {
  puts "PASS stage/$level/place_slack: $text"
  exit 0
}
puts "FAIL stage/$level/place_slack: $text"
exit 1
