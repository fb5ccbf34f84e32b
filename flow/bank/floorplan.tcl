source flow/bank/setup.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design pool_bank
read_sdc $sdc_func
set block [ord::get_db_block]

# OUTLINE
# The outline is that of RTL freeze, 130.032 x 133.92 um (488 rows), which the limits hold
# as a goal. The width of 130 um keeps the strip of eight banks, its 10 um channels and
# 36 um south band near 7:1. The rows that 54% utilization of the synthesized cells and
# macros would give are reported beside it.
set target_utilization 0.54
set site_width 0.054
set row_height 0.27
set die_width [expr {2408 * $site_width}]
set core_margin [expr {4 * $row_height}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$die_width - 2 * $core_margin}]
set target_rows [expr {int(ceil(($cell_area + $macro_area) / $target_utilization / $core_width / $row_height))}]
set rows 488
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, %d rows (%d at %.0f%%)" \
  $cell_area $macro_area $die_width $die_height $rows $target_rows [expr {100 * $target_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Positions snap to the placement grid, so rows stay whole beside the macros.
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# A macro's M4 pins must also sit on M4 tracks (0.048 um from 0.012). The row and track
# grids meet every 2.16 um, so the height is taken at or below the given one where the
# first pin's centre lands on a track.
proc macro_y {macro below} {
  global row_height core_margin
  set pin [lindex [[[$macro getMaster] findMTerm {rdata_out[0]}] getMPins] 0]
  set pin_centre [um [expr {([[lindex [$pin getGeometry] 0] yMin] + [[lindex [$pin getGeometry] 0] yMax]) / 2}]]
  set row [expr {int(floor(($below - $core_margin) / $row_height + 1e-6))}]
  while {$row > 0} {
    set y [expr {$core_margin + $row * $row_height}]
    set offset [expr {fmod($y + $pin_centre - 0.012 + 1e-6, 0.048)}]
    if {$offset < 2e-6} {
      return $y
    }
    incr row -1
  }
  error "no row for [$macro getName] below $below um"
}

# DATA MACROS
# Four back-to-back pairs. In each pair the even macro is mirrored (MY), so its pins on
# the left edge turn to face the odd macro's pins across one common channel.
set data_macros [by_index [insts_of fakeregfile_128x64]]
set tag_macros [by_index [insts_of fakeregfile_32x46]]
if {[llength $data_macros] != 8 || [llength $tag_macros] != 4} {
  error "expected 8 data and 4 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}
set data_width [um [[[lindex $data_macros 0] getMaster] getWidth]]
set data_height [um [[[lindex $data_macros 0] getMaster] getHeight]]
set tag_width [um [[[lindex $tag_macros 0] getMaster] getWidth]]
set tag_height [um [[[lindex $tag_macros 0] getMaster] getHeight]]

# The north band holds the S0 to S4 data registers, about 2,700 scan flops with their
# muxes, or some 2,100 um2 at 70% density. That is 17 um of the core's width, rounded up.
set pin_channel 10.0
set back_gap 2.0
set north_band 18.0
set halo 2.0
set pair_pitch [expr {2 * $data_width + $pin_channel + $back_gap}]
set row_width [expr {4 * $pair_pitch - $back_gap}]
set row_left [expr {$core_margin + ($core_width - $row_width) / 2}]
set row_top [expr {$die_height - $core_margin - $north_band}]
set row_bottom [macro_y [lindex $data_macros 0] [expr {$row_top - $data_height}]]

foreach macro $data_macros index {0 1 2 3 4 5 6 7} {
  set pair [expr {$index / 2}]
  set x [expr {$row_left + $pair * $pair_pitch}]
  if {$index % 2} {
    set x [expr {$x + $data_width + $pin_channel}]
    set orient R0
  } else {
    set orient MY
  }
  place_macro -macro_name [$macro getName] -orientation $orient \
    -location [list [snap $x $site_width $core_margin] $row_bottom] -exact
}

# TAG MACROS
# Two facing pairs side by side at the centre, just under the data row. Each pair's
# channel lies below the channel of the data pair next to it, which takes the way select.
set tag_gap [expr {2 * $halo + 2.16}]
set tag_bottom [macro_y [lindex $tag_macros 0] [expr {$row_bottom - $tag_gap - $tag_height}]]
set centre [expr {$die_width / 2}]
set tag_pair_width [expr {2 * $tag_width + $pin_channel}]
foreach macro $tag_macros index {0 1 2 3} {
  set x [expr {$index < 2 ? $centre - $back_gap / 2 - $tag_pair_width : $centre + $back_gap / 2}]
  if {$index % 2} {
    set x [expr {$x + $tag_width + $pin_channel}]
    set orient R0
  } else {
    set orient MY
  }
  place_macro -macro_name [$macro getName] -orientation $orient \
    -location [list [snap $x $site_width $core_margin] $tag_bottom] -exact
}

foreach macro [concat $data_macros $tag_macros] {
  $macro setPlacementStatus FIRM
}

# HALOS
# Rows are cut 2 um around every macro by tapcell below. The halo is also stored on each
# instance for the placer and for the floorplan check.
foreach macro [concat $data_macros $tag_macros] {
  odb::dbBox_create $macro [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

# NORTH PINS
# Each lane's read and write bits sit above the data macro that holds them (macro k holds
# lanes 2k and 2k+1), on M5. Request and control pins share the centre on M3.
# place_pin reports each pin that it pulls inside the die edge, which is every pin here.
suppress_message PPL 70

proc place_row {names layer edge left right} {
  global die_height
  set pitch [expr {$layer eq "M5" ? 0.048 : 0.036}]
  set offset [expr {$layer eq "M5" ? 0.012 : 0.009}]
  set width [expr {$layer eq "M5" ? 0.024 : 0.018}]
  set count [llength $names]
  set slots [expr {int(floor(($right - $left) / $pitch))}]
  if {$slots < 2 * $count} {
    error "$count pins do not fit on $layer between $left and $right um"
  }
  set y [expr {$edge eq "north" ? $die_height : 0}]
  set step [expr {($right - $left) / $count}]
  foreach name $names {
    set x [expr {$offset + round(($left + ($step / 2) - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.4] \
      -force_to_die_boundary
    set left [expr {$left + $step}]
  }
}

foreach macro $data_macros index {0 1 2 3 4 5 6 7} {
  set box [$macro getBBox]
  set left [expr {[um [$box xMin]] - ($index % 2 ? $pin_channel : $back_gap) / 2}]
  set right [expr {[um [$box xMax]] + ($index % 2 ? $back_gap : $pin_channel) / 2}]
  set middle [expr {($left + $right) / 2}]
  foreach lane [list [expr {2 * $index}] [expr {2 * $index + 1}]] from [list $left $middle] to [list $middle $right] {
    set names {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      lappend names "wr_req_data\[$bit\]" "rd_rsp_data\[$bit\]"
    }
    lappend names "wr_req_mask\[$lane\]"
    place_row $names M5 north $from $to
  }
}

set north_control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rd|wr)_} $name] && ![regexp {^(wr_req_data|rd_rsp_data|wr_req_mask)\[} $name]} {
    lappend north_control $name
  }
}
set north_control [lsort -dictionary $north_control]
set span [expr {[llength $north_control] * 0.08}]
place_row $north_control M3 north [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]

# SOUTH PINS
# The station's spill and fill data are sliced by the lane of a beat across the edge on
# M5. Addresses, handshakes, reset and scan share the centre on M3, and clk is on M5 at
# the centre, where the top's clock trunk reaches the bank.
set slice [expr {$core_width / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend names "dn_fill_data\[$bit\]" "up_wr_data\[$bit\]"
  }
  lappend names "up_wr_mask\[$lane\]"
  set left [expr {$core_margin + $lane * $slice}]
  set right [expr {$left + $slice}]
  if {$lane == 3} {
    set right [expr {$right - 0.5}]
  }
  if {$lane == 4} {
    set left [expr {$left + 0.5}]
  }
  place_row $names M5 south $left $right
}
place_row clk M5 south [expr {$centre - 0.048}] [expr {$centre + 0.048}]

set south_control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 && $name ne "clk"} {
    lappend south_control $name
  }
}
set south_control [lsort -dictionary $south_control]
set span [expr {[llength $south_control] * 0.08}]
place_row $south_control M3 south [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]

# TAPS
# The kit's tap distance keeps every cell within 30 um of a tap on both of its wells.
set tap_cell [lindex [cell_list tap] 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# TIE CELLS
# Synthesis leaves one TIEHI for the reset synchronizer's set pins and the tag register
# files' 184 write-mask pins. Its one net crossed the bank, and the synchronizer's SETN
# saw 538.6 ps of slew at SS against 320 (bank_signoff_j). Each load gets a tie cell of
# its own, which placement puts beside it.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set tie_cell [get_lib_cells [file dirname $tie]]
  if {![llength $tie_cell]} {
    error "tie cell [file dirname $tie] is not in the libraries"
  }
  set library [get_name [get_property [lindex $tie_cell 0] library]]
  repair_tie_fanout -separation 0.5 $library/$tie
}

# UTILIZATION
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "utilization: %.1f%% of %.1f um2" \
  [expr {100 * $placed_area / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]

write_db $build/2_floorplan.odb
