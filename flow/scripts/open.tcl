# Open a stage's design

set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# Source a tool hook if there is one
proc run_hook {name} {
  set hook $::env(HOOKS_DIR)/$name.tcl
  if {[file exists $hook]} {
    puts "hook: $name"
    uplevel #0 [list source $hook]
  }
}

# Read the libraries
# Stages after placement also load the fast corner, where hold is repaired, so that one session repairs both.
proc read_libraries {} {
  if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  }
}

# Read the design
if {[file extension $design_input] eq ".v"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_libraries
  read_verilog $design_input
  link_design $level
} else {
  read_libraries
  read_db $design_input
}
if {[info exists ::env(FAST_LIB_FILES)]} {
  puts "open: $level from $design_input, corners slow and fast"
} else {
  puts "open: $level from $design_input, corner $::env(CORNER)"
}

# Read the constraints
read_sdc $::env(SDC_FILE)

# Set the wire parasitics
# The clock is estimated on M5, which the tree uses, rather than at the platform's mean of all layers.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Bar cells
set_dont_use $::env(DONT_USE)

# Hold repair options of the layout tool, if its hook gives any
set hold_repair_options {}
run_hook open
