source flow/bank/setup.tcl
read_db $build/5_place.odb
read_corners {slow fast}
read_sdc $sdc_func
set_parasitics
set_dont_use [cell_list dont_use]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the register files on a macro tree of their own, with an
# arrival that nothing controls. Their clock pins are taken off clk here and hung on an
# earlier tap of the register tree below.
set macro_clock_pins {}
foreach macro [macro_insts] {
  foreach name {rclk wclk} {
    set iterm [$macro findITerm $name]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$macro getName]/$name is not on clk"
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# REGISTER TREE
# Dummy loads are off. The builder picks CKINVDCx11 of the SLVT library for them and
# then stops, finding no master for it (CTS-0118).
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_clocks {}
foreach pin [all_registers -clock_pins] {
  if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_clocks $pin
  }
}
set register_slow [mean_arrival $register_clocks max]
set register_fast [mean_arrival $register_clocks min]
puts [format "cts: register clock arrival %.1f ps slow, %.1f ps fast" $register_slow $register_fast]

# MACRO TAPS
# Each register file gets a BUFx12 of its own, fed from the net of the ungated register
# tree that lies nearest among those arriving at the file's target. The buffer stands at
# that net's driver and drives the long wire to the file's clock pins, so the tree's net
# carries only a short stub: with the buffer beside the file, its wire hung on the tree
# net slowed every register below that net and broke hold between them at global route.
# The target is set per kind of file from the paths on both sides of it, read at global
# route (runs/bank_grt_z.rst):
# - the tag files stay about 50 ps ahead of the registers at the slow corner, which covers
#   most of their 50 ps input hold; their read data into the hit compare and their address
#   paths were about equally tight (-10.5 and -5.1 ps at worst);
# - the data files are clocked at the register mean: their read address comes through the
#   tag compare and the hit-way select and missed by up to 95.7 ps while they were 50 ps
#   ahead, and their read data had at least 326 ps to spare.
# Their input hold is then repaired with delay cells.
set macro_advance [dict create fakeregfile_32x46 50.0 fakeregfile_128x64 0.0]
set leaf_delay 50.0                ;# the BUFx12 and its wire, as measured
# A file whose nearest net of the right arrival lies more than repeater_distance away gets
# a second BUFx12 beside its clock pins, and its net is then sought among those that
# arrive repeater_delay earlier. With the 488-row outline the nearest such net of one data
# file stood 48 um from its pins, and the buffer's wire to them ran 79.6 fF on the global
# route, with 913 ps of slew at the pins and -225.9 ps of setup and -317.8 ps of hold into
# the file (bank_s, stopped after global route). The wire from the net to the
# repeater drives no register, so the router keeps it on M4 to M6.
set repeater_distance 20.0
set repeater_delay 25.0

# Nets of the ungated tree, by following buffers down from clk and stopping at the
# clock gates
set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set source [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
  if {$source ne ""} {
    set arrival [get_property $source arrival_max_rise]
    set box [[$block findITerm [get_full_name $source]] getBBox]
    lappend tree_nets [list $net [$box xMin] [$box yMin] $arrival]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# The nearest net of the tree that arrives between target - 40 ps and target, as
# {net x y distance}, or nothing
proc nearest_tree_net {tree_nets pin_x pin_y target} {
  set found {}
  foreach tap $tree_nets {
    lassign $tap net x y arrival
    if {$arrival > $target || $arrival < $target - 40.0} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $found] || $distance < [lindex $found 3]} {
      set found [list $net $x $y $distance]
    }
  }
  return $found
}

set repeaters 0
foreach macro [macro_insts] {
  set pins {}
  set pin_x 0
  set pin_y 0
  foreach iterm $macro_clock_pins {
    if {[$iterm getInst] eq $macro} {
      set box [$iterm getBBox]
      incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins $iterm
    }
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]
  set target [expr {$register_slow - [dict get $macro_advance [[$macro getMaster] getName]] - $leaf_delay}]
  set repeated 0
  set found [nearest_tree_net $tree_nets $pin_x $pin_y $target]
  if {[llength $found] && [lindex $found 3] > [dbu $repeater_distance]} {
    set early [nearest_tree_net $tree_nets $pin_x $pin_y [expr {$target - $repeater_delay}]]
    if {[llength $early]} {
      set found $early
      set repeated 1
    }
  }
  if {![llength $found]} {
    error "cts: no net of the register tree arrives between [expr {$target - 40.0}] and $target ps for [$macro getName]"
  }
  lassign $found nearest nearest_x nearest_y
  set index [lsearch [macro_insts] $macro]
  set leaf_net [odb::dbNet_create $block macro_clk_$index]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] macro_clk_buffer_$index]
  $leaf setLocation $nearest_x $nearest_y
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $nearest
  [$leaf findITerm Y] connect $leaf_net
  if {$repeated} {
    set far_net [odb::dbNet_create $block macro_clk_${index}_pins]
    $far_net setSigType CLOCK
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] macro_clk_repeater_$index]
    $repeater setLocation $pin_x $pin_y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $leaf_net
    [$repeater findITerm Y] connect $far_net
    set leaf_net $far_net
    incr repeaters
  }
  foreach iterm $pins {
    $iterm connect $leaf_net
  }
}
puts "cts: $repeaters register files given a repeater beside their clock pins"
detailed_placement
estimate_parasitics -placement

set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*" *] -filter "name =~ *clk"]
set macro_slow [mean_arrival $macro_pins max]
set macro_fast [mean_arrival $macro_pins min]
set spread {}
foreach pin $macro_pins {
  lappend spread [get_property $pin arrival_max_rise]
}
puts [format "cts: macro clock arrival %.1f ps slow (%.1f to %.1f), %.1f ps fast, ahead by %.1f ps slow, %.1f ps fast" \
  $macro_slow [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $macro_fast \
  [expr {$register_slow - $macro_slow}] [expr {$register_fast - $macro_fast}]]

source flow/bank/gate_taps.tcl
gate_taps
gate_taps
detailed_placement
estimate_parasitics -placement

# REGISTER SPREAD
# Sign-off allows 47 ps between a register's clock and the mean. Extraction put some gated
# branches up to 19 ps later than this estimate (bank_z), so 40 ps is reported here.
set register_slow [mean_arrival $register_clocks max]
set late 0
set early 0
foreach pin $register_clocks {
  set offset [expr {[get_property $pin arrival_max_rise] - $register_slow}]
  if {$offset > 40.0} {
    incr late
  } elseif {$offset < -40.0} {
    incr early
  }
}
puts [format "cts: register clock arrival %.1f ps slow after the gate taps, %d registers over 40 ps late, %d over 40 ps early" \
  $register_slow $late $early]

source flow/bank/scan_order.tcl
for {set chain 0} {$chain < 4} {incr chain} {
  order_by_leaf $chain
}
remove_unloaded_buffers
estimate_parasitics -placement

# CLOCK GATES
# Every gate must still take its test enable from test_mode or scan_en through buffers.
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == SE"]]
  set source [get_full_name $net]
  while {![regexp {^(test_mode|scan_en)$} $source]} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || ![string match BUF* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      error "cts: [get_full_name $gate] lost its test enable ($source)"
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $drivers] -filter "name == A"]]
    set source [get_full_name $net]
  }
}

report_stage "cts before repair"

# TIMING REPAIR
# The port budgets count from the mean register arrival once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair is held to the worst endpoint. The worst misses
# start at dn_fill_valid or end on the enables of the 512-bit stages' clock gates, which
# sizing cannot close. A full repair had not ended its first pass after ten minutes. With
# the passes limited, the command still ran for over ten minutes after its last report,
# so its final pass is skipped too.
repair_timing -setup -repair_tns 0 -max_passes 20 -skip_gate_cloning -skip_last_gasp

# HOLD
# The inputs have a minimum delay of zero at the mean register clock, and the register
# tree and the gated branches part at the root, so every path between them pays the
# derate of both branches (about 22 ps at FF). The margin covers part of what the global
# route's clock wires add, and the global-route stage repairs again.
repair_hold -hold_margin 10 -skip_gate_cloning
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage "cts"

report_clock_skew
write_db $build/6_cts.odb
