# Spare cell mapping

set top $::env(CONE_TOP)
puts "spare map: $top from [file tail $::env(CONE_FILE)]"

# Read the spare cells' library
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Bar every cell but the spare masters
set handle [open $::env(SPARE_MASTERS_FILE)]
set spare_masters [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use [get_lib_cells *]
unset_dont_use $spare_masters

# Free one buffer, which the mapper needs in its library
# A cone without a buffer-sized load uses none. Should the mapping use it where the layout has no such spare, the
# spare assignment stops.
unset_dont_use $::env(MAP_BUFFER)
puts "spare map: [llength $spare_masters] spare masters and $::env(MAP_BUFFER), every other cell barred"

# Map the cone
# The cone's constraints carry the start layout's arrival and required times, so the build aims at speed and reads
# the latest inputs nearest the outputs. Without constraints it aims at area, which is the count of spares used here.
read_rtl -top $top $::env(CONE_FILE)
if {[info exists ::env(CONE_SDC)] && [file size $::env(CONE_SDC)] > 0} {
  read_sdc -read_dir [file dirname $::env(CONE_SDC)] $::env(CONE_SDC)
  synthesize -effort high -goal speed
} else {
  synthesize -effort high -goal area
}

# Write the mapped cone
write_netlist $::env(OUT_FILE)
report_cell_usage > [file rootname $::env(OUT_FILE)]_cells.txt
