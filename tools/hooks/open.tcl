# Layout tool settings of a stage

# Time the estimates as the extraction will
# The layout tool's estimates otherwise take the platform's wire values, and hold repair on them padded paths that
# the top's extracted layouts met.
if {[info exists ::env(ESTIMATE_RULES)] && $::env(ESTIMATE_RULES)} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules -flow
  puts "hook: estimates from the extraction rules"
}

# Pad only the ends that miss the hold margin
# Without this the repair also pads ends that meet the margin narrowly. On the top's global routes it added 847
# delay cells for 12 ends under the margin.
if {[info exists ::env(HOLD_PAD_MISSED_ONLY)] && $::env(HOLD_PAD_MISSED_ONLY)} {
  set ::hold_repair_options {-hold_missed_only}
  puts "hook: hold repair pads the ends under the margin alone"
}
