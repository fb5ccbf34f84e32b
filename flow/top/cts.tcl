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
# The test inputs are freed here as well. In the placement session, repair_design left the
# net of scan_en's port buffer with all its 10,234 loads (524.8 ns of slew at SS in
# top_signoff_v), while the same command in this fresh session buffers it; the cause is not
# known, so the stage checks the fanout of both test inputs.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
set straight_nets [straight_input_nets]
set_dont_touch $straight_nets
repair_design
unset_dont_touch $straight_nets
set_case_analysis 0 [get_ports {scan_en test_mode}]
source flow/top/test_fanout.tcl
detailed_placement

# CLOCK BUFFERS
# The register tree is built from SLVT buffers and the bank trunk from LVT ones. The
# bank's own latency grows less from FF to SS than an LVT tree's does (191 to 301 ps),
# so with an LVT register tree matched at SS the banks' registers were clocked 31 ps
# after the top's at FF. An SLVT tree grows about as the bank does, and is shorter.
set clock_buffer BUFx12_ASAP7_75t_SL
set root_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_L

# CLOCK SPINE
# One spine of LVT buffers runs from the clk port along the top row of the band to a tap
# under each bank's clock pin and to one at the centre. Every tap lies the same wire
# length and number of buffers from the port. The stock tree, built from the port over
# the whole 1,126 um band, had spread the top's register arrivals over about 150 ps at SS
# (top_route_k). Each tap drives its bank's clock pin, one clock gate's clock pin for
# each gate near it, and one root buffer for the ungated registers near it. Below those,
# the tree builder makes only the local trees, and each of these groups is then matched
# to the banks' registers by delay buffers ahead of its root (GROUP MATCHING below).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set max_segment [expr {50 * $dbu}]
set trunk_y 0
foreach row [$block getRows] {
  set trunk_y [expr {max($trunk_y, [[$row getBBox] yMin])}]
}
set trunk_count 0

proc trunk_buffer {master input x y} {
  global block
  set name clock_spine_[incr ::trunk_count]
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

# A binary spine over the taps, each given as {x name}. Wires longer than max_segment get
# repeaters. The path to each tap is recorded as its length and buffer count.
proc spine_node {input from_x from_y taps length stages} {
  global max_segment trunk_y trunk_buffer
  set xs [lmap tap $taps { lindex $tap 0 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set segment [expr {abs($x - $from_x) + abs($trunk_y - $from_y)}]
  set repeaters [expr {int(ceil($segment / $max_segment)) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set input [trunk_buffer $trunk_buffer $input \
      [expr {$from_x + $fraction * ($x - $from_x)}] [expr {$from_y + $fraction * ($trunk_y - $from_y)}]]
  }
  set output [trunk_buffer $trunk_buffer $input $x $trunk_y]
  set length [expr {$length + $segment}]
  set stages [expr {$stages + $repeaters + 1}]
  if {[llength $taps] == 1} {
    dict set ::tap_nets [lindex $taps 0 1] $output
    dict set ::tap_paths [lindex $taps 0 1] [list $length $stages]
    return
  }
  set sorted [lsort -real -index 0 $taps]
  set half [expr {[llength $sorted] / 2}]
  spine_node $output $x $trunk_y [lrange $sorted 0 $half-1] $length $stages
  spine_node $output $x $trunk_y [lrange $sorted $half end] $length $stages
}

# WIDE CLOCK GATES
# A station's fill registers stand along the chain between its bank and the next, and one
# gate's registers spanned up to 395 um (station 1: x = 41 to 436 um). Its tree then
# reached them 40 to 130 ps after the banks' mean at SS (up to 907.2 ps against 778.0 in
# top_t1), later than the matching target, which can only delay a group. Paths out of
# those registers to the banks' fill pins missed setup (-109.0 ps at bank 1's
# dn_fill_valid in top_r), and paths into them from the response register missed hold at
# FF (-44.8 ps in top_signoff_v). A gate whose registers span more than gate_span is
# copied, and its registers are shared among the copies in runs of about gate_part um
# along x. Each copy takes the same clock, enable and test enable, so every register sees
# the same gated clock, and each copy then stands at the centre of its own run.
set gate_span 150.0
set gate_part 100.0
proc copy_wide_gates {} {
  global block dbu gate_span gate_part
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set points [lsort -integer -index 0 [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      list [lindex [[$iterm getInst] getLocation] 0] $iterm
    }]]
    if {![llength $points]} continue
    set span [expr {double([lindex $points end 0] - [lindex $points 0 0]) / $dbu}]
    if {$span <= $gate_span} continue
    set parts [expr {int(ceil($span / $gate_part))}]
    set size [expr {int(ceil(double([llength $points]) / $parts))}]
    for {set part 1} {$part < $parts} {incr part} {
      set run [lrange $points [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {![llength $run]} break
      set name [$gate getName]_part_$part
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      lassign [[[lindex $run 0 1] getInst] getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block ${name}_clock]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach point $run {
        set iterm [lindex $point 1]
        $iterm disconnect
        $iterm connect $output
      }
      incr copies
    }
    puts [format "cts: %s drives registers over %.1f um: %d copies" [$gate getName] $span [expr {$parts - 1}]]
  }
  puts "cts: $copies clock gate copies"
}
copy_wide_gates

# CLOCK GATES AT THEIR REGISTERS
# The placer put some gates near their enable's logic, up to 400 um from their registers
# (the fill gate of station 1 at x = 422 um, its registers at 10 to 161 um), and the tree
# builder then cloned them and left the clones' nets without a tree (1,930 ps at SS in
# top_cts_s, first try). Each gate moves to the centre of its registers.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
}
detailed_placement

# SINKS
# Every load of clk leaves it: the banks' clock pins, the clock gates and the ungated
# registers. Each goes to the tap nearest in x.
set clock_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core_y [[$block getCoreArea] yMin]
set taps [list [list $port_x centre]]
set bank_pins [dict create]
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm clk]} {
      error "cts: [$inst getName] takes clk on a pin other than clk"
    }
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    dict set bank_pins bank$index $iterm
    lappend taps [list [pin_x $iterm] bank$index]
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}
if {[dict size $bank_pins] != 8} {
  error "cts: [dict size $bank_pins] bank clock pins on clk, 8 expected"
}

# STATION TAPS
set tap_nets [dict create]
set tap_paths [dict create]
set spine_root [trunk_buffer $trunk_buffer $clock_net $port_x $core_y]
spine_node $spine_root $port_x $core_y [lrange $taps 1 end] 0.0 0
lassign [dict get $tap_paths bank0] spine_length spine_stages
dict for {name path} $tap_paths {
  if {abs([lindex $path 0] - $spine_length) > 1.0 * $dbu || [lindex $path 1] != $spine_stages} {
    error "cts: the spine to $name ($path) differs from the one to bank0 ($spine_length $spine_stages)"
  }
}

# CENTRE TAP
# The centre lies at the port, so its branch is laid as a spine branch of the same length
# and buffer count that runs west along the row and back.
set centre_input $spine_root
set step [expr {$spine_length / $spine_stages}]
for {set index 1} {$index <= $spine_stages} {incr index} {
  set travelled [expr {$index * $step}]
  set rise [expr {$trunk_y - $core_y}]
  if {$travelled <= $rise} {
    set x $port_x
    set y [expr {$core_y + $travelled}]
  } else {
    set along [expr {$travelled - $rise}]
    set half [expr {($spine_length - $rise) / 2.0}]
    set x [expr {$along <= $half ? $port_x - $along : $port_x - 2 * $half + $along}]
    set y $trunk_y
  }
  set centre_input [trunk_buffer $trunk_buffer $centre_input $x $y]
}
dict set tap_nets centre $centre_input
puts [format "cts: spine of %d buffers, %d stages and %.1f um from the port to each of %d taps" \
  $trunk_count $spine_stages [expr {$spine_length / $dbu}] [dict size $tap_nets]]

# TAP LOADS
set tap_xs [dict create]
foreach tap $taps {
  dict set tap_xs [lindex $tap 1] [lindex $tap 0]
}
proc nearest_tap {x} {
  set best ""
  dict for {name tap_x} $::tap_xs {
    if {$best eq "" || abs($x - $tap_x) < $best_distance} {
      set best $name
      set best_distance [expr {abs($x - $tap_x)}]
    }
  }
  return $best
}

set tap_registers [dict create]
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_nets [[$inst findITerm GCLK] getNet]
  }
}
dict for {name net} $tap_nets {
  dict set tap_registers $name {}
}
dict for {name iterm} $bank_pins {
  $iterm connect [dict get $tap_nets $name]
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set tap [nearest_tap [lindex [$inst getLocation] 0]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [dict get $tap_nets $tap]
  } else {
    dict lappend tap_registers $tap $iterm
  }
}

# One root buffer for the ungated registers of each tap, at their centre
set local_nets {}
dict for {tap iterms} $tap_registers {
  if {![llength $iterms]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clock_tap_$tap]
  $root setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_tap_${tap}_registers]
  $net setSigType CLOCK
  [$root findITerm A] connect [dict get $tap_nets $tap]
  [$root findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend local_nets $net
}
detailed_placement

# LOCAL TREES
# Dummy loads are off, as in the bank (CTS-0118). The builder chose clusters of 20 sinks,
# and a leaf of the stations' fill-data registers, which stand in one row along a bank's
# edge, then spanned 130 um with 21 loads and a clock-pin slew of 170 ps at TT
# (top_signoff_f); 180 um leaves stayed at 220.8 ps in top_signoff_k. Clusters are held to
# 10 sinks within 40 um. The hclk tree is built here too, since -clk_nets names every net
# that gets a tree.
# No wire repair in the tree builder: it had put buffers on two taps' nets, and the
# gates behind them reached 1,200 ps at SS, 420 ps after every other group (top_cts_s,
# first try). Holding the spine's nets untouched instead stops the builder (ODB-0373).
set tree_nets [concat [lmap net $local_nets { $net getName }] [lmap net $gate_nets { $net getName }] \
  [[[$block findBTerm hclk] getNet] getName]]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load

# LONG LEAVES
# The builder's last cluster of a tree takes the sinks that fit no other cluster, and
# these can lie far apart: in top_r a leaf of station 6's fill clock reached three
# registers at x = 710 um and three at 978 to 1,007 um from its buffer at 851 um (297 um
# with 11 loads). On global-route wires its far pins saw 429 ps of slew and 143 ps of wire
# delay at FF, and hold into them missed by 139.3 ps. A leaf whose loads span more than
# leaf_span keeps the run of loads nearest its buffer (runs part where two loads stand
# more than leaf_gap apart in x; the band is a few rows high), and each other run gets a
# buffer of the same cell at its centre, fed from the leaf buffer's own input. Every
# register so keeps the number of buffers from its gate, and the long wire moves to a net
# that drives no register, which the global router keeps on M4 to M7.
set leaf_span 60.0
set leaf_gap 20.0
proc split_long_leaves {} {
  global block dbu leaf_span leaf_gap
  set split 0
  set spread 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    set buffer [$driver getInst]
    if {![string match clkbuf_* [$buffer getName]]} continue
    set points [lsort -integer -index 0 [lmap iterm $loads {
      list [lindex [[$iterm getInst] getLocation] 0] $iterm
    }]]
    if {[lindex $points end 0] - [lindex $points 0 0] <= $leaf_span * $dbu} continue
    set runs {}
    set run {}
    set last ""
    foreach point $points {
      if {$last ne "" && [lindex $point 0] - $last > $leaf_gap * $dbu} {
        lappend runs $run
        set run {}
      }
      lappend run $point
      set last [lindex $point 0]
    }
    lappend runs $run
    if {[llength $runs] < 2} {
      incr spread
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set keep 0
    set best ""
    for {set index 0} {$index < [llength $runs]} {incr index} {
      foreach point [lindex $runs $index] {
        set distance [expr {abs([lindex $point 0] - $buffer_x)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set keep $index
        }
      }
    }
    set input [[$buffer findITerm A] getNet]
    for {set index 0} {$index < [llength $runs]} {incr index} {
      if {$index == $keep} continue
      set run [lindex $runs $index]
      set sum_x 0.0
      set sum_y 0.0
      foreach point $run {
        lassign [[[lindex $point 1] getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name [$buffer getName]_split_[incr split]
      set sibling [odb::dbInst_create $block [$buffer getMaster] $name]
      $sibling setLocation [expr {round($sum_x / [llength $run])}] [expr {round($sum_y / [llength $run])}]
      $sibling setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_output]
      $output setSigType CLOCK
      [$sibling findITerm A] connect $input
      [$sibling findITerm Y] connect $output
      foreach point $run {
        set iterm [lindex $point 1]
        $iterm disconnect
        $iterm connect $output
      }
    }
  }
  puts "cts: $split leaf buffers added for far runs of loads; $spread long leaves have no gap\
    of more than $leaf_gap um and are left"
}
split_long_leaves
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUP MATCHING
# Each tap's loads are the roots of groups: the bank's clock pin, each clock gate's clock
# pin and the root of the ungated registers. A group's clock is the mean arrival at its
# registers, the bank's is its pin's arrival plus the latency that its view gives. Every
# group is brought to the latest one at SS and at FF by delay buffers ahead of its root.
proc group_registers {root} {
  set inst [$root getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set nets [list [[$inst findITerm $output] getNet]]
  set registers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$load findITerm GCLK] getNet]
      } else {
        lappend registers [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {![llength $registers]} {
    error "cts: no register below [$inst getName]"
  }
  return $registers
}

proc group_arrivals {root} {
  set inst [$root getInst]
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    return [list [expr {[get_property $pin arrival_max_rise] + [bank_latency slow]}] \
      [expr {[get_property $pin arrival_min_rise] + [bank_latency fast]}]]
  }
  set registers [dict get $::group_pins $root]
  return [list [mean_arrival $registers max] [mean_arrival $registers min]]
}

set groups {}
set group_pins [dict create]
dict for {tap net} $tap_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend groups [list $tap $iterm]
      dict set group_pins $iterm [group_registers $iterm]
    }
  }
}

proc report_groups {label} {
  set late_slow -1e9
  set late_fast -1e9
  set early_slow 1e9
  foreach group $::groups {
    lassign [group_arrivals [lindex $group 1]] slow fast
    set late_slow [expr {max($late_slow, $slow)}]
    set late_fast [expr {max($late_fast, $fast)}]
    set early_slow [expr {min($early_slow, $slow)}]
  }
  puts [format "cts: %s: %d groups from %.1f to %.1f ps at SS, latest %.1f ps at FF" \
    $label [llength $::groups] $early_slow $late_slow $late_fast]
  return [list $late_slow $late_fast]
}

# The target is the banks' mean clock as the tree builder left it, which is later than
# every group of the top's own registers but a small cloned gate's. Matching every
# corner to the latest group instead let that gate of 3 registers set the fast target,
# and the groups then spread over 110 ps at SS (top_cts_s, third try). Each round tops up the
# groups still short of it, and the delay per buffer is then scaled by what the round
# measured. Matching to the latest group of each round instead ratcheted the target up
# by 290 ps in six rounds, since legalizing the new chains delayed them further
# (top_cts_s, second try). The first pass stops 15 ps short, which legalizing takes up.
proc match_groups {label short} {
  if {![info exists ::match_target]} {
    report_groups "$label, as built"
    set slow 0.0
    set fast 0.0
    set banks 0
    foreach group $::groups {
      set root [lindex $group 1]
      if {[[[$root getInst] getMaster] isBlock]} {
        lassign [group_arrivals $root] bank_slow bank_fast
        set slow [expr {$slow + $bank_slow}]
        set fast [expr {$fast + $bank_fast}]
        incr banks
      }
    }
    set ::match_target [list [expr {$slow / $banks}] [expr {$fast / $banks}]]
    puts [format "cts: target %.1f ps at SS and %.1f at FF, the banks' mean" {*}$::match_target]
  }
  lassign $::match_target target_slow target_fast
  set target_slow [expr {$target_slow - $short}]
  set target_fast [expr {$target_fast - 0.6 * $short}]
  for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    set planned_slow 0.0
    set planned_fast 0.0
    set before {}
    foreach group $::groups {
      set root [lindex $group 1]
      lassign [group_arrivals $root] slow fast
      set short_slow [expr {max(0.0, $target_slow - $slow)}]
      set short_fast [expr {max(0.0, $target_fast - $fast)}]
      if {$short_slow < 5.0 && $short_fast < 5.0} continue
      lassign [delay_mix $short_slow $short_fast] counts
      set group_slow 0.0
      set group_fast 0.0
      foreach master $::delay_buffers number $counts {
        for {set index 0} {$index < $number} {incr index} {
          insert_delay [list $root] $master
          incr inserted
        }
        lassign [dict get $::delay_estimates $master] delay_slow delay_fast
        set group_slow [expr {$group_slow + $number * $delay_slow}]
        set group_fast [expr {$group_fast + $number * $delay_fast}]
      }
      set planned_slow [expr {$planned_slow + $group_slow}]
      set planned_fast [expr {$planned_fast + $group_fast}]
      lappend before [list $root $slow $fast]
    }
    puts "cts: $label, round $round: $inserted delay buffers"
    if {!$inserted} break
    estimate_parasitics -placement
    set moved_slow 0.0
    set moved_fast 0.0
    foreach entry $before {
      lassign $entry root slow fast
      lassign [group_arrivals $root] new_slow new_fast
      set moved_slow [expr {$moved_slow + $new_slow - $slow}]
      set moved_fast [expr {$moved_fast + $new_fast - $fast}]
    }
    set scale_slow [expr {min(2.0, max(0.5, $moved_slow / max($planned_slow, 1.0)))}]
    set scale_fast [expr {min(2.0, max(0.5, $moved_fast / max($planned_fast, 1.0)))}]
    dict for {master delays} $::delay_estimates {
      lassign $delays delay_slow delay_fast
      dict set ::delay_estimates $master [list [expr {$delay_slow * $scale_slow}] [expr {$delay_fast * $scale_fast}]]
    }
    report_groups "$label, round $round"
  }
}

unset_timing_derate
match_groups "groups" 15.0
detailed_placement
estimate_parasitics -placement
match_groups "groups, legalized" 0.0
detailed_placement
estimate_parasitics -placement
report_groups "groups, final"
foreach group $groups {
  lassign $group tap root
  lassign [group_arrivals $root] slow fast
  puts [format "clock: tap %-7s %-60s %7.1f ps at SS, %7.1f ps at FF" $tap \
    "[[$root getInst] getName]/[[$root getMTerm] getName]" $slow $fast]
}

# TIMING REPAIR
# The port budgets count from the mean register arrival once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc constraints/pool.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins [register_clock_pins clk]
puts [format "cts: bank latency %.1f ps slow, %.1f ps fast" [bank_latency slow] [bank_latency fast]]
puts [format "cts: clk at the top's registers %.1f ps slow, %.1f ps fast; at the bank pins %.1f ps slow, %.1f ps fast" \
  [mean_arrival $register_pins max] [mean_arrival $register_pins min] \
  [mean_arrival [bank_clock_pins] max] [mean_arrival [bank_clock_pins] min]]
report_bank_clocks
report_stage "cts before repair"

# No buffer removal, as at global route (grt.tcl): a removed repeater leaves a long net
# on a small driver.
repair_timing -setup -skip_gate_cloning -skip_buffer_removal
repair_hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
check_gate_enables
report_stage "cts"
repair_shift_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "cts after shift hold"
report_clock_skew -digits 1

write_stage 6_cts
