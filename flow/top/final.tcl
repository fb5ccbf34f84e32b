source flow/top/corners.tcl
read_corners {slow fast}
set ::clock_tree_built 1
read_stage $::env(TOP_FINAL_FROM)
set_propagated_clock [all_clocks]
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

# FINAL DATABASE
source flow/platform_vias.tcl
# Written before extraction, which drops the router's patches from the block.
global_connect
check_placement -verbose
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
read_constraints
report_stage "final"
report_bank_clocks

set report $build/final.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "final, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# PICTURE
# The centre of the band with its routing, supply nets hidden
set die [[ord::get_db_block] getDieArea]
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
save_image -resolution 0.1 -area [list [expr {$centre - 60}] 0 [expr {$centre + 60}] 45] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $reports/final.png
