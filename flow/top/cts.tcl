source flow/top/corners.tcl
read_corners {slow fast}
read_stage 5_place
set_wire_estimates
set_dont_use $::env(TOP_DONT_USE)
set block [ord::get_db_block]

# NETS INTO THE BANKS
# The placement saw the banks as black boxes, so their input pins were no loads and
# repair_design left the nets to them unbuffered. Synthesis merged the mirrored station
# registers of banks k and 7-k, so some of those nets run 980 um (dn_release_owner of
# banks 0 and 7 had 1.4 ns of wire delay). Now that the views give the pins a load,
# repair_design takes the nets that break a slew or capacitance limit, and timing repair
# after the tree takes the rest.
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK BUFFERS
# The register tree is built from SLVT buffers and the bank trunk from LVT ones. The
# bank's own latency grows less from FF to SS than an LVT tree's does (191 to 301 ps),
# so with an LVT register tree matched at SS the banks' registers were clocked 31 ps
# after the top's at FF. An SLVT tree grows about as the bank does, and is shorter.
set clock_buffer BUFx12_ASAP7_75t_SL
set root_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_L

# BANK CLOCK PINS
# The tree builder would put the banks on a macro tree of its own and delay one side by
# a chain of root buffers. It sizes the chain from each bank's latest register
# (max_clock_tree_path) and the buffers' delay alone, and it gives a bank without a
# timing view nothing. A trunk for the banks that it built in the same run had seven
# buffer levels, and its balancing then delayed every register of the top by 180 ps.
# So the bank pins are taken off clk here and given a trunk of our own after the
# register tree, and the two branches are matched by measure.
set bank_clock_pins {}
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  set iterm [$bank findITerm clk]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
    error "cts: [$bank getName]/clk is not on clk"
  }
  $iterm disconnect
  lappend bank_clock_pins $iterm
}

# REGISTER TREES
# Dummy loads are off, as in the bank (CTS-0118). The builder chose clusters of 20 sinks,
# and a leaf of the stations' fill-data registers, which stand in one row along a bank's
# edge, then spanned 130 um with 21 loads and a clock-pin slew of 170 ps at TT
# (top_signoff_f). Clusters are held to 10 sinks.
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 10 -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BANK TRUNK
# A binary tree along the top row of the band, from the clk port to a leaf buffer under
# each bank's clock pin. The banks sit at one pitch, so every branch has the same length
# and the same buffers. Wires longer than max_segment get repeaters. With BUFx16f every
# 100 um the placement estimate clocked the bank pins at 387 ps at SS, against 451 ps
# with BUFx12 every 75 um; but routed, each 100 um stage took 70 to 90 ps where 50 were
# estimated, and since that excess is wire delay, it was about the same at FF, where
# delay buffers cannot match it (top_route_f, top_eco_g). Stages of 50 um have a quarter
# of the wire delay each and half of it in all, so buffers, which scale from FF to SS
# as the top's register tree does, make most of the trunk's delay.
set max_segment [expr {50 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set trunk_y 0
foreach row [$block getRows] {
  set trunk_y [expr {max($trunk_y, [[$row getBBox] yMin])}]
}
set trunk_count 0

proc trunk_buffer {master input x y} {
  global block
  set name bank_clock_[incr ::trunk_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  # Each net is named apart from its buffer. The Yosys-based checks of sign-off stop on
  # a cell and a net of one name.
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc trunk_node {input from_x from_y pins} {
  global max_segment trunk_y trunk_buffer
  set xs [lmap iterm $pins { pin_x $iterm }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set length [expr {abs($x - $from_x) + abs($trunk_y - $from_y)}]
  set repeaters [expr {int(ceil($length / $max_segment)) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set input [trunk_buffer $trunk_buffer $input \
      [expr {$from_x + $fraction * ($x - $from_x)}] [expr {$from_y + $fraction * ($trunk_y - $from_y)}]]
  }
  set output [trunk_buffer $trunk_buffer $input $x $trunk_y]
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $output
    return
  }
  set sorted [lsort -real -index 0 [lmap iterm $pins { list [pin_x $iterm] $iterm }]]
  set half [expr {[llength $sorted] / 2}]
  foreach group [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
    trunk_node $output $x $trunk_y [lmap entry $group { lindex $entry 1 }]
  }
}

set clock_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core_y [[$block getCoreArea] yMin]
set trunk_net [trunk_buffer $trunk_buffer $clock_net $port_x $core_y]
trunk_node $trunk_net $port_x $core_y $bank_clock_pins
puts "cts: bank trunk of $trunk_count buffers"

# BANKS AND REGISTERS
set register_pins [register_clock_pins clk]
lassign [branch_loads] bank_loads register_loads
unset_timing_derate
match_branches "bank and top registers" $bank_loads $register_loads

# Legalizing the trunk and the delay buffers moves the branches by up to 30 ps, so they
# are matched once more after it.
detailed_placement
match_branches "bank and top registers, legalized" $bank_loads $register_loads
detailed_placement
estimate_parasitics -placement
puts [format "cts: top's registers at %.1f ps at SS and %.1f at FF, banks' registers at %.1f and %.1f, without derates" \
  [mean_arrival $register_pins max] [mean_arrival $register_pins min] \
  [expr {[mean_arrival [bank_clock_pins] max] + [bank_latency slow]}] \
  [expr {[mean_arrival [bank_clock_pins] min] + [bank_latency fast]}]]

# TIMING REPAIR
# The port budgets count from the mean register arrival once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc constraints/pool.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: bank latency %.1f ps slow, %.1f ps fast" [bank_latency slow] [bank_latency fast]]
puts [format "cts: clk at the top's registers %.1f ps slow, %.1f ps fast; at the bank pins %.1f ps slow, %.1f ps fast" \
  [mean_arrival $register_pins max] [mean_arrival $register_pins min] \
  [mean_arrival [bank_clock_pins] max] [mean_arrival [bank_clock_pins] min]]
report_bank_clocks
report_stage "cts before repair"

repair_timing -setup -skip_gate_cloning
repair_hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
check_gate_enables
report_stage "cts"
report_clock_skew -digits 1

write_stage 6_cts
