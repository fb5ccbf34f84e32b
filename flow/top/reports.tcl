# REPORTS
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_stage "place"

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt

# BAND UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "band: cells %.0f um2 in rows of %.0f um2, %.1f%%" \
  $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# PICTURE
# The centre of the band, with supply nets and the layers above M4 hidden so
# that the cells show.
set die [$block getDieArea]
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set view {}
foreach control {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Misc/Instances/Names} {
  lappend view -display_option [list $control false]
}
save_image -resolution 0.2 -area [list [expr {$centre - 100}] 0 [expr {$centre + 100}] 45] \
  {*}$view $reports/5_place.png
