source flow/bank/setup.tcl
read_db $build/4_scan.odb
read_timing
read_sdc $sdc_func
set_parasitics
set_dont_use [cell_list dont_use]
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# scan_en is left alone here and gets its own tree below. Placement-time repair would
# otherwise chain buffers along its Steiner tree, about 40 deep. CI places without timing,
# which takes a quarter of the time and judges the same constraints and layout.
set_dont_touch [get_nets scan_en]
set_case_analysis 0 [get_ports scan_en]
set timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
global_placement {*}[expr {$timing_driven ? "-timing_driven" : ""}] -density 0.72 -pad_left 1 -pad_right 1
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_nets scan_en]

# SCAN CHAINS
# Four chains, one for each quarter of the scan flops from west to east. Inside a
# quarter the chain snakes north from the south edge, where its ports are, in bands of
# 2.7 um. SDFHx1 has only QN, so every chain inverts at each flop.
set chain_count 4
set band [dbu 2.7]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  # The port leaves its old net, which the RTL tied low through a port buffer. That
  # buffer and the net go, or the netlist would keep a second driver under the port's
  # name; the tie cell goes below once nothing else reads it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        error "scan: scan_out\[$chain\] was driven by [$inst getName] ([[$inst getMaster] getName]), not by a port buffer"
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
  }
  $scan_out connect $net
  puts "scan: chain $chain holds [llength $ordered] flops"
}

# Tie cells that drove only the scan outputs
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and is timed at speed in the functional mode. It gets
# a three-level tree: a root buffer at the port, a buffer for each of eight columns, and
# a leaf buffer for each group of at most 40 loads, taken from south to north in a column.
set scan_en [[$block findBTerm scan_en] getNet]
set core [$block getCoreArea]
set columns 8
set group_size 40
set column_width [expr {[$core dx] / $columns}]
set by_column {}
foreach iterm [$scan_en getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $column_width))}]
  dict lappend by_column $column [list $x $y $iterm]
}

# A buffer takes the name of its output net with _buffer appended, because Yosys and
# Verilator refuse a cell and a net of one name.
proc add_buffer {master_name name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] ${name}_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set root_net [odb::dbNet_create $block scan_en_root]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
add_buffer BUFx12_ASAP7_75t_L scan_en_root $scan_en $root_net [$port_box xMin] [$core yMin]
foreach iterm [$scan_en getITerms] {
  if {[[$iterm getInst] getName] ne "scan_en_root_buffer"} {
    $iterm disconnect
  }
}

dict for {column loads} $by_column {
  set column_net [odb::dbNet_create $block scan_en_column_$column]
  set column_x [expr {[$core xMin] + round(($column + 0.5) * $column_width)}]
  add_buffer BUFx8_ASAP7_75t_L scan_en_column_$column $root_net $column_net \
    $column_x [expr {[$core yMin] + [$core dy] / 2}]
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set leaf_name scan_en_leaf_${column}_[expr {$first / $group_size}]
    set leaf_net [odb::dbNet_create $block $leaf_name]
    add_buffer BUFx4_ASAP7_75t_L $leaf_name $column_net $leaf_net \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    foreach load $group {
      [lindex $load 2] connect $leaf_net
    }
  }
}
global_connect

# REPAIR
# The functional constraints hold test_mode low, and repair skips a constant net, which
# left its net to the 237 clock gates unbuffered (4 ns of slew in bank_route_i). It is
# freed for the repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage "place"

write_db $build/5_place.odb
write_def $build/5_place.def
