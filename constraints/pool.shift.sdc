# CLOCKS
# The tester shifts both domains with the same 10 ns clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST INPUTS
# Shift holds scan_en high so that every flop takes its scan input, and
# test_mode high so that clock gates stay open and resets follow rst_n.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set shader [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# PORTS
# Every port gets 40% of the shift period. The AHB ports and the bridge's
# chain (scan port 39) belong to hclk, all others to clk.
set fabric_inputs [get_ports {hresetn hsel haddr htrans hwrite hsize hburst hprot hmastlock hwdata hready scan_in[39]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata scan_out[39]}]
set fabric_names {clk hclk}
foreach port [concat $fabric_inputs $fabric_outputs] {
  lappend fabric_names [get_full_name $port]
}
set shader_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $fabric_names} { lappend shader_inputs $port }
}
set shader_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $fabric_names} { lappend shader_outputs $port }
}
set_input_delay {*}$shader -max 4000 $shader_inputs
set_input_delay {*}$shader -min 0 $shader_inputs
set_output_delay {*}$shader -max 4000 $shader_outputs
set_output_delay {*}$shader -min 0 $shader_outputs
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# RESET
# test_mode is held high here, so the reset synchronizer's output is deselected and rst_n
# reaches the registers as data, under the port budget above. It still clears the
# synchronizer's two stages, whose outputs no register reads in this mode. Those clears
# keep a bound of one shift period, counted without clock latency, and have no removal
# (hold) relation to clk; the functional mode times the synchronizer as a crossing. The
# bank's shift constraints do the same for its own synchronizer.
set reset_clears [get_pins {u_reset.stage*/RESETN}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_clears
set_false_path -hold -from [get_ports rst_n] -to $reset_clears

# CLOCK CROSSINGS
# The paths between clk and hclk are the AHB bridge's handshake and held
# data, as in the functional mode, and keep the same bound here. Hold is
# dropped because held data does not change at the receiving edge.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
