set database $::env(HANDOFF_DB)
set corner $::env(HANDOFF_CORNER)
set rules $::env(HANDOFF_RULES)
set spef $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)

foreach file [list $database $rules] {
  if {![file exists $file]} {
    puts "handoff: FAIL $file is missing"
    exit 1
  }
}
if {$corner ni {ss tt ff}} {
  puts "handoff: FAIL corner $corner is not one of ss, tt, ff"
  exit 1
}

read_db $database
if {![design_is_routed]} {
  puts "handoff: FAIL $database is not routed"
  exit 1
}

# EXTRACTION
# The kit's rules hold a single process corner (model 0), so every corner is extracted
# with it and the three files carry the same parasitics.
define_process_corner -ext_model_index 0 $corner
source flow/platform_vias.tcl
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "handoff: $spef, corner $corner, from $database"
