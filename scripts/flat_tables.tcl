#!/usr/bin/env tclsh
# Figures of the flat and final layout tables

set flat_dir $::env(FLAT_DIR)
set runs {func-slow func-fast shift-slow shift-fast}
set levels {llc_bank llc_tag llc_slice}
set lines {}

proc emit {text} {
  puts $text
  lappend ::lines $text
}

proc stop {text} {
  puts "flat_tables: $text"
  exit 2
}

set summary_keys {mode corner top_source setup_wns_ps setup_tns_ps setup_endpoints hold_wns_ps hold_tns_ps
  hold_endpoints boundary_endpoints}

# Read one run's summary
# Every line must be one of the known forms, so that a changed summary stops the script instead of dropping a figure.
proc read_summary {run} {
  set file $::flat_dir/$run/summary.txt
  if {[catch {open $file} handle]} {
    stop "cannot read $file"
  }
  puts "flat_tables: reading $file"
  set figures [dict create paths {setup {} hold {}} clocks {} alone {} boundary {}]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    } elseif {[regexp {^(setup|hold)_path (\S+) (\S+) -> (\S+)$} $line -> check slack start end]} {
      set paths [dict get $figures paths $check]
      dict set figures paths $check [lappend paths [list $slack $start $end]]
    } elseif {[regexp {^(setup|hold)_(\S+) endpoints (\d+) worst_ps (\S+) tns_ps (\S+) crossing (\d+)\
        crossing_worst_ps (\S+)$} $line -> check owner count worst tns crossed crossed_worst]} {
      dict set figures level $check $owner [list $count $worst $tns $crossed $crossed_worst]
    } elseif {[regexp {^boundary_endpoints_(\S+) (\d+)$} $line -> owner count]} {
      dict set figures boundary $owner $count
    } elseif {[regexp {^clock_(\S+) registers (\d+) mean_ps (\S+) early_ps (\S+) late_ps (\S+) spread_ps (\S+)$} \
        $line -> key count mean early late spread]} {
      dict lappend figures clocks [list $key $count $mean $early $late $spread]
    } elseif {[regexp {^hold_alone_(\S+) flat_ps (\S+) alone_ps (\S+)$} $line -> instance flat alone]} {
      dict set figures alone $instance [list $flat $alone]
    } elseif {[regexp {^(\S+) (.+)$} $line -> key value] && $key in $::summary_keys} {
      dict set figures $key $value
    } else {
      stop "unread line in $file: $line"
    }
  }
  close $handle
  foreach key $::summary_keys {
    if {![dict exists $figures $key]} {
      stop "$file has no $key"
    }
  }
  if {![llength [dict get $figures paths setup]] || ![llength [dict get $figures paths hold]]
      || ![llength [dict get $figures clocks]]} {
    stop "$file has no worst paths or no clock arrivals"
  }
  return $figures
}

# Split a start or end point into its register and pin
# A partition's cells are one level deeper, and a port has no pin. The register's cell suffix is dropped.
proc point {name} {
  set parts [split $name /]
  set depth [expr {[string match {u_bank[0-9]} [lindex $parts 0]] || [lindex $parts 0] eq "u_tag" ? 3 : 2}]
  if {[llength $parts] < $depth} {
    return [list $name ""]
  }
  set cell [join [lrange $parts 0 end-1] /]
  regsub {\$_[A-Za-z0-9_]+$} $cell {} cell
  return [list $cell [lindex $parts end]]
}

proc path_text {start end} {
  set from [lindex [point $start] 0]
  lassign [point $end] to pin
  if {$pin ni {"" D}} {
    append to " ($pin)"
  }
  return "$from to $to"
}

# Count the listed paths that repeat the worst one in another bank
proc repeats {paths} {
  lassign [lindex $paths 0] slack start end
  regsub -all {u_bank[0-9]} "$start $end" {u_bankN} key
  set count 0
  foreach path [lrange $paths 1 end] {
    regsub -all {u_bank[0-9]} "[lindex $path 1] [lindex $path 2]" {u_bankN} other
    if {[lindex $path 0] == $slack && $other eq $key} {
      incr count
    }
  }
  return $count
}

foreach run $runs {
  set summary($run) [read_summary $run]
  if {"[dict get $summary($run) mode]-[dict get $summary($run) corner]" ne $run} {
    stop "$flat_dir/$run/summary.txt is of [dict get $summary($run) mode] at [dict get $summary($run) corner]"
  }
}

# Slack and worst paths by mode and corner
emit "Worst slack and paths"
emit [format "%-11s %-6s %9s %9s %11s  %s" run check slack_ps tns_ps other_banks path]
foreach run $runs {
  foreach check {setup hold} {
    set paths [dict get $summary($run) paths $check]
    lassign [lindex $paths 0] slack start end
    emit [format "%-11s %-6s %9s %9s %11d  %s" $run $check [dict get $summary($run) ${check}_wns_ps] \
      [dict get $summary($run) ${check}_tns_ps] [repeats $paths] [path_text $start $end]]
  }
}
emit "top_source [dict get $summary(func-slow) top_source]"
emit ""

# Endpoints fed across a partition edge
emit "Endpoints fed across a partition edge, and the least slack of endpoints whose worst path crosses one"
emit [format "%-11s %9s %9s  %-45s %-17s %-17s" run endpoints boundary "by level" "setup least" "hold least"]
foreach run $runs {
  set by_level {}
  dict for {owner count} [dict get $summary($run) boundary] {
    lappend by_level "$owner $count"
  }
  set least {}
  foreach check {setup hold} {
    set best 1e30
    set where none
    dict for {owner figures} [dict get $summary($run) level $check] {
      set value [lindex $figures 4]
      if {$value ne "none" && $value < $best} {
        set best $value
        set where $owner
      }
    }
    lappend least [expr {$where eq "none" ? "none" : "$best $where"}]
  }
  emit [format "%-11s %9s %9s  %-45s %-17s %-17s" $run [dict get $summary($run) setup_endpoints] \
    [dict get $summary($run) boundary_endpoints] [join $by_level {, }] {*}$least]
}
emit ""

# Clock arrival at the register clock pins
foreach run $runs {
  emit "Clock arrival, $run"
  emit [format "%-18s %9s %9s %9s %9s %9s" "level clock" registers mean_ps early_ps late_ps spread_ps]
  set means {}
  foreach row [dict get $summary($run) clocks] {
    lassign $row key count mean early late spread
    emit [format "%-18s %9s %9s %9s %9s %9s" $key $count $mean $early $late $spread]
    lappend means $mean
  }
  set means [lsort -real $means]
  emit [format "means within %.1f ps (%s to %s)" [expr {[lindex $means end] - [lindex $means 0]}] [lindex $means 0] \
    [lindex $means end]]
  emit ""
}

# Hold flat against each partition alone
emit "Hold flat and alone (ps)"
emit [format "%-11s %s" run "instance flat alone"]
foreach run $runs {
  set row {}
  dict for {instance figures} [dict get $summary($run) alone] {
    lappend row "$instance [join $figures { }]"
  }
  if {![llength $row]} {
    stop "$flat_dir/$run/summary.txt has no hold of the partitions alone"
  }
  emit [format "%-11s %s" $run [join $row {, }]]
}
emit ""

# Final layout targets of each level
emit "Final layout check"
emit [format "%-10s %-16s %-24s %-30s %s" level utilization slvt channels verdicts]
foreach level $levels {
  set file $flat_dir/${level}_final_check.log
  if {[catch {open $file} handle]} {
    stop "cannot read $file"
  }
  puts "flat_tables: reading $file"
  set text [read $handle]
  close $handle
  set count_line "^check_floorplan: $level (\\d+) passed, (\\d+) failed, (\\d+) open$"
  if {![regexp -line $count_line $text -> passed failed open]} {
    stop "$file has no final count"
  }
  set utilization -
  set channels -
  if {[regexp -line {utilization: cells and macros cover (\S+)% of the core, target (\S+)%} $text -> value target]} {
    set utilization "$value% ($target%)"
  } elseif {$level ne "llc_slice"} {
    stop "$file has no utilization"
  }
  if {![regexp -line {slvt_share: (\d+) of (\d+) cells are SLVT \((\S+)%\)} $text -> count total share]} {
    stop "$file has no SLVT share"
  }
  set slvt "$count of $total ($share%)"
  if {[regexp -line {channels: channels (.+) um wide} $text -> widths]} {
    set channels "$widths um"
  } elseif {$level eq "llc_slice"} {
    stop "$file has no channel widths"
  }
  emit [format "%-10s %-16s %-24s %-30s %s" $level $utilization $slvt $channels \
    "$passed passed, $failed failed, $open open"]
}

# Write the tables
# The file is written only when every figure was read, so that a stopped run leaves no partial tables.
set handle [open $flat_dir/tables.txt w]
puts $handle [join $lines "\n"]
close $handle
puts "flat_tables: written $flat_dir/tables.txt"
