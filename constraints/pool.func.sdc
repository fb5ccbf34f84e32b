# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST INPUTS
# Both test inputs are tied low in functional operation. The shift mode times
# the scan path, and test_mode's reset bypass is timed there as well.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {rd_* wr_* scan_out} -filter "direction == output"]
set_load 8 [get_ports {nl_* h*} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set shader [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# OPERAND PORTS
# These ports run straight to the bank pins below them, a few um away, so the
# top keeps the bank's own 380 ps budget and adds no register of its own.
set operand_inputs [get_ports {rd_* wr_*} -filter "direction == input"]
set operand_outputs [get_ports {rd_* wr_*} -filter "direction == output"]
set_input_delay {*}$shader -max 380 $operand_inputs
set_input_delay {*}$shader -min 0 $operand_inputs
set_output_delay {*}$shader -max 380 $operand_outputs
set_output_delay {*}$shader -min 0 $operand_outputs

# NEXT-LEVEL CHANNELS
set next_level_inputs [get_ports nl_* -filter "direction == input"]
set next_level_outputs [get_ports nl_* -filter "direction == output"]
set_input_delay {*}$shader -max 425 $next_level_inputs
set_input_delay {*}$shader -min 0 $next_level_inputs
set_output_delay {*}$shader -max 425 $next_level_outputs
set_output_delay {*}$shader -min 0 $next_level_outputs

# AHB-LITE
set ahb_inputs [get_ports {hresetn hsel haddr htrans hwrite hsize hburst hprot hmastlock hwdata hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# RESET AND TEST
set shader_test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$shader -max 378 $shader_test_inputs
set_input_delay {*}$shader -min 0 $shader_test_inputs

# Chains 0 to 38 are clocked by clk. Chain 39 holds the bridge's own flops,
# so its ports are timed against hclk.
set shader_scan_in {}
set shader_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend shader_scan_in [get_ports scan_in[$chain]]
  lappend shader_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$shader -max 378 $shader_scan_in
set_input_delay {*}$shader -min 0 $shader_scan_in
set_output_delay {*}$shader -max 378 $shader_scan_out
set_output_delay {*}$shader -min 0 $shader_scan_out
set_input_delay {*}$fabric -max 800 [get_ports scan_in[39]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[39]]
set_output_delay {*}$fabric -max 800 [get_ports scan_out[39]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[39]]

# rst_n is asserted at any time and released on no particular clk edge, and
# every level resolves the release in its own reset_sync. Bound its wire to
# one clk period so that the top and the banks leave reset within a cycle of
# each other, and drop the hold check, which means nothing for this input.
# Its input delay counts from the clock edge itself rather than from a
# register at the mean arrival. The bound ignores the latency of the reset
# flops and bank pins, and a launch at the mean would charge the depth of the
# tree to the wire (763 ps after the first tree).
set_input_delay -clock clk -max 378 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# Every path between clk and hclk belongs to the AHB bridge's four-phase
# handshake: a request or acknowledge bit into a sync_bit, or address, data
# and status that the sender holds until the handshake has closed. The
# receiver reads held data no earlier than two edges after the synchronized
# bit arrives, so one clk period bounds the skew between them with margin.
# Hold is dropped because held data does not change at the receiving edge.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
