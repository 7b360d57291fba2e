# Repair on the global routes

# Leave out the buffers against crosstalk where the level asks
# No limit of the specification or the library calls for them, and on the top they came to some 5,000 buffers.
if {[info exists ::env(CROSSTALK_REPAIR)] && !$::env(CROSSTALK_REPAIR)} {
  set_signoff_parts -noise_cures 0
  puts "route repair: buffers against crosstalk left out"
}
