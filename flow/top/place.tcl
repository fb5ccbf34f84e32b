source flow/top/setup.tcl
read_stage 4_scan
set block [ord::get_db_block]
set_dont_use $::env(TOP_DONT_USE)

# WIRE ESTIMATES
source flow/rc/pool.tcl
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

source flow/top/chains.tcl

# REPAIR AND LEGALIZE
# Repair skips nets held by case analysis, so both test inputs are freed while
# it buffers their fanout. Their delay is not timed afterwards, because both
# modes hold them constant.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 5_place
source flow/top/reports.tcl
