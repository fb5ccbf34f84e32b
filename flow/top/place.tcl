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

# PORT BUFFERS
# Every port that meets the top's own logic gets a buffer beside its pin: the next-level
# and AHB ports, scan and test. The operand ports and the banks' scan ports run a few um
# straight into one bank pin each and are left to the bank's own port buffer.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
      || [$bterm getName] in {clk hclk}} continue
  set own 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set own 1
    }
  }
  if {!$own} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [um [$box xMin]] [um [$box yMin]]]
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_port_buffer
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location $location -buffer_name $name
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -load_pins [get_ports [$bterm getName]] -location $location -buffer_name $name
  }
  incr port_buffers
}
puts "place: $port_buffers ports buffered"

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
