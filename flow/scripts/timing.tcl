# Final timing at one corner and mode

set level $::env(LEVEL)
set results $::env(RESULTS)
# A check that times a changed copy of the layout writes its reports elsewhere
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$results/reports"}]
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set stage final_${mode}_$corner
set clock_tree_built 1
file mkdir $reports
puts "timing: $level in mode $mode at the $corner corner"

# Read the final layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $results/final.def

# Extract the parasitics
# The platform's RC settings give the cut layers the kit's via resistance, which the extraction reads.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $reports/${stage}.spef
write_spef $spef

# Time a rewritten copy of the parasitics where a check asks for one
# The command gets the extracted file and the copy to write, as the crosstalk bound does with its coupling scale.
if {[info exists ::env(PARASITICS_FILTER)]} {
  set copy $reports/${stage}_rewritten.spef
  exec {*}$::env(PARASITICS_FILTER) $spef $copy >@ stdout 2>@ stderr
  file delete $spef
  set spef $copy
}
read_spef $spef

# Read the constraints of the mode
# The port budgets count from the register nearest the mean clock arrival, which the constraints find on the
# extracted wires. The parasitics are read again because the timer keeps the net models from before set_load.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# Report the paths and limits
source flow/scripts/report.tcl
report_clock_skew > $reports/${stage}_skew.txt

# Name the mode in the summary
set summary [open $reports/${stage}_summary.txt a]
puts $summary "mode $mode"
close $summary

# Drop the session's parasitics, which final.spef does not replace
file delete $spef
