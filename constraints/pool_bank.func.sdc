# The ASAP7 libraries set the units: ps and fF.

# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST MODE
# test_mode is tied low in functional operation: it hands the reset to the tester and
# bypasses the reset synchronizer (see the shift mode). scan_en stays free, so that the
# scan paths between neighbouring flops are timed and repaired at speed.
set_case_analysis 0 [get_ports test_mode]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# OPERAND PORTS
# The bank's north edge lies on the top's north edge and the top adds no logic to these
# ports, so the bank takes the whole 380 ps budget of the specification.
set operand_inputs [get_ports {rd_req_* wr_req_*} -filter "direction == input"]
set operand_outputs [get_ports {rd_req_ready rd_rsp_* wr_req_ready}]
set_input_delay {*}$outside -max 380 $operand_inputs
set_input_delay {*}$outside -min 0 $operand_inputs
set_output_delay {*}$outside -max 380 $operand_outputs
set_output_delay {*}$outside -min 0 $operand_outputs

# STATION PORTS
# The station registers sit right under the bank's south edge. Each side gets 40% of the period.
set station_budget [expr {0.40 * 943}]
set station_inputs [get_ports {up_ready dn_*}]
set station_outputs [get_ports up_* -filter "direction == output"]
set_input_delay {*}$outside -max $station_budget $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs
set_output_delay {*}$outside -max $station_budget $station_outputs
set_output_delay {*}$outside -min 0 $station_outputs

# TEST PORTS
# scan_en stays free here, so that the scan and gate enables are timed at speed; test_mode
# keeps its input delay under the case analysis above. The shift mode holds both.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $station_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $station_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asserted asynchronously and released through the bank's own reset synchronizer.
# Its paths keep a bound of one period, counted without clock latency.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous assertion has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
