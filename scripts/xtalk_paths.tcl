# Paths that fail under the crosstalk bound

# Net name without the escapes of SPEF, DEF and the timer
proc xtalk_plain {name} {
  return [string map {\\ {}} $name]
}

# Read a net table of the coupling scaler
# Each net's total and coupling are those of the extraction, before scaling. The prefix places a partition's
# nets under its instance in the flat design.
proc xtalk_read_couplings {file prefix} {
  set handle [open $file]
  set header [gets $handle]
  if {$header ne "net\ttotal_ff\tcoupling_ff\tcoupling_share\tscaled_total_ff"} {
    close $handle
    error "xtalk: $file is no net table of the coupling scaler"
  }
  set count 0
  while {[gets $handle line] >= 0} {
    set words [split $line \t]
    if {[llength $words] != 5 || ![string is double -strict [lindex $words 1]]
        || ![string is double -strict [lindex $words 3]]} {
      close $handle
      error "xtalk: $file: cannot read '$line'"
    }
    set name $prefix[lindex $words 0]
    set ::xtalk_total($name) [lindex $words 1]
    set ::xtalk_share($name) [lindex $words 3]
    incr count
  }
  close $handle
  puts "xtalk: $count nets with their coupling from $file"
}

# Read the routed lengths that report_wire_length wrote
proc xtalk_read_lengths {file prefix} {
  set handle [open $file]
  set header [string trim [gets $handle]]
  if {$header ne "tool net total_wl #pins"} {
    close $handle
    error "xtalk: $file is no wire length report"
  }
  set count 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^drt: (\S+) (\S+) (\d+)\s*$} $line -> name length pins] || ![string is double -strict $length]} {
      close $handle
      error "xtalk: $file: cannot read '$line'"
    }
    set ::xtalk_length($prefix[xtalk_plain $name]) $length
    incr count
  }
  close $handle
  puts "xtalk: $count routed lengths from $file"
}

# Net of a path point, or nothing
# The timer gives a null net for a port's own pin, whose net carries the port's name in the layout.
proc xtalk_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || $net eq "NULL"} {
    set net [expr {[get_property $pin is_port] ? [get_nets -quiet [get_full_name $pin]] : {}}]
  }
  if {[llength $net] != 1 || $net eq "NULL"} {
    return ""
  }
  return [xtalk_plain [get_full_name $net]]
}

# Load pin of a path point: a cell input or an output port
proc xtalk_is_load {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} {
    return [expr {$direction eq "output"}]
  }
  return [expr {$direction eq "input"}]
}

# Write every failing path with the nets that it crosses
# One path per endpoint, its worst. A net is listed at each load pin of the path, with the driver's net too where
# a partition edge lies between them. The slew is the worst edge at the load pin for the check's delay. Returns
# the number of failing endpoints and the number of nets without a length or coupling figure.
proc xtalk_failing_paths {check file} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  # Sort the ends here, since points of the ends that -sort_by_slack returns crashed the timer
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] $end]
  }
  set ends [lmap pair [lsort -real -index 0 $ends] {lindex $pair 1}]
  set handle [open $file w]
  puts $handle "path\tslack_ps\tstartpoint\tendpoint\tnet\tlength_um\tcoupling_share\ttotal_ff\tslew_ps\tload"
  set index 0
  set unknown {}
  set ::xtalk_worst_nets {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= 0} {
      continue
    }
    incr index
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set driver_net ""
    set longest {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set net_name [xtalk_net $pin]
      if {![xtalk_is_load $pin]} {
        set driver_net $net_name
        continue
      }
      # Take the driver's net for an output port, whose own net the timer may not name
      if {$net_name eq ""} {
        set net_name $driver_net
      }
      set names [list $net_name]
      if {$driver_net ne "" && $driver_net ne $net_name} {
        set names [list $driver_net $net_name]
      }
      set slew [get_property $pin slew_$delay]
      foreach name $names {
        if {$name eq "" || ![info exists ::xtalk_length($name)] || ![info exists ::xtalk_share($name)]} {
          lappend unknown "$name at [get_full_name $pin]"
          set length unknown
          set share unknown
          set total unknown
        } else {
          set length $::xtalk_length($name)
          set share $::xtalk_share($name)
          set total $::xtalk_total($name)
          if {![llength $longest] || $length > [lindex $longest 1]} {
            set longest [list $name $length $share [format %.1f $slew]]
          }
        }
        puts $handle [format "%d\t%.1f\t%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%s" $index $slack $start $finish $name $length \
          $share $total $slew [get_full_name $pin]]
      }
      set driver_net ""
    }
    if {$index <= 10} {
      lappend ::xtalk_worst_nets [list [format %.1f $slack] $start $finish {*}$longest]
    }
  }
  close $handle
  return [list $index $unknown]
}

# First few names of a list, for a verdict line
proc xtalk_examples {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? {, ...} : {}}])"
}

# Write the summary of one run
proc xtalk_write_summary {file fields} {
  set handle [open $file w]
  dict for {key value} $fields {
    puts $handle "$key $value"
  }
  foreach path $::xtalk_worst_nets {
    puts $handle "worst_path [join $path { }]"
  }
  close $handle
}
