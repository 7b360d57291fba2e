# Routed length of every net

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LENGTH_DEF)
report_wire_length -net * -detailed_route -file $::env(LENGTH_FILE)
puts "xtalk: routed lengths of $::env(LENGTH_DEF) in $::env(LENGTH_FILE)"
