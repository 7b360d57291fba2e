# Metal stage import

# Read the spliced layout and save it as a database
# The final session then opens it as every stage opens its start, with both corners and the constraints.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS)/final.def
write_db $::env(RESULTS)/metal_imported.odb
