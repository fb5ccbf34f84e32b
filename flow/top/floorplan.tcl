source flow/top/setup.tcl

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(BANK_LEF)
read_verilog $::env(TOP_NETLIST)
link_design pool
read_sdc constraints/pool.func.sdc

set block [ord::get_db_block]

# BANKS IN WEST TO EAST ORDER
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 8} {
  error "expected 8 pool_bank instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# OUTLINE
# Bank origins sit on a 0.432 um grid, the common multiple of the site width
# and the M3 and M5 track pitches, so that every bank pin lies on a top-level
# track. The bank pitch is rounded down, so that no channel is wider than
# TOP_CHANNEL, the specification's limit.
set row_height 0.27
set placement_grid 0.432
set channel $::env(TOP_CHANNEL)
set end_margin $::env(TOP_END_MARGIN)
set band_height $::env(TOP_BAND_HEIGHT)
set north_gap $::env(TOP_NORTH_GAP)

set bank_pitch [expr {floor(($bank_width + $channel) / $placement_grid) * $placement_grid}]
set first_bank_x [expr {ceil($end_margin / $placement_grid) * $placement_grid}]
set die_width [expr {2 * $first_bank_x + 7 * $bank_pitch + $bank_width}]
set die_width [expr {ceil($die_width / $placement_grid) * $placement_grid}]
set band_top [expr {ceil($band_height / $row_height) * $row_height}]
set die_height [expr {$band_top + $bank_height + $north_gap}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set bank_y [expr {$die_height - $north_gap - $bank_height}]

# The core starts two rows above the die edge, so that the lowest VSS rail
# lies wholly inside the die and keeps its vias.
set core_bottom [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, bank pitch %.3f um, band %.3f um" \
  $die_width $die_height $bank_pitch $band_top]

# BANK PLACEMENT
set index 0
foreach bank $banks {
  set x [expr {$first_bank_x + $index * $bank_pitch}]
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0 -exact
  $bank setPlacementStatus FIRM
  incr index
}

# ROWS
# Standard cells belong in the south band only. Rows above it are removed, so
# the channels between banks and the north gap stay plain and need no taps.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $band_top - 0.001} {
    odb::dbRow_destroy $row
  }
}

# PINS ON BANK PINS
# A port that reaches exactly one bank pin is placed on the die edge right
# above or below that pin, on the same layer and track.
set north_y $die_height
set placed_ports {}
foreach bterm [$block getBTerms] {
  set bank_pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend bank_pins $iterm }
  }
  if {[llength $bank_pins] != 1} continue
  set iterm [lindex $bank_pins 0]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_width [um [expr {[$box xMax] - [$box xMin]}]]
  set on_north [expr {[um [$box yMin]] > $bank_y + $bank_height / 2}]
  set y [expr {$on_north ? $die_height : 0}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
    -pin_size [list $pin_width 0.4] -force_to_die_boundary
  lappend placed_ports [$bterm getName]
}
puts "[llength $placed_ports] ports placed on their bank pins"

# PINS AT THE CENTRE OF THE SOUTH EDGE
# Groups are laid from the centre outwards: the response channel and the
# AHB slave to the west, the request channel and the test ports to the east.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name ni $::placed_ports} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

# A pin place is free unless it lies within strap_clearance of a pair of M5 supply straps
# (setup.tcl), whose lower ends stand just above the pins beside the lowest VSS rail.
set strap_clearance 0.25
proc clear_of_straps {x} {
  global m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset strap_clearance
  set pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
  set from [expr {$x - $m5_strap_offset}]
  set into [expr {$from - floor($from / $m5_strap_pitch) * $m5_strap_pitch}]
  return [expr {$into > $pair + $strap_clearance && $into < $m5_strap_pitch - $strap_clearance}]
}

proc spread_pins {names x_start step layer} {
  set x $x_start
  set search [expr {$step == 0 ? 0.048 : $step}]
  foreach name $names {
    while {![clear_of_straps $x]} {
      set x [expr {$x + $search}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x 0] \
      -pin_size {0.024 0.4} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

# Pins stand three M5 tracks apart. At two, the router left shorts and spacing markers
# on M4 to M6 between neighbouring pins' vias (top_route_f).
set pin_step [expr {3 * 0.048}]
set centre [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
spread_pins {clk} $centre 0 M5
spread_pins {rst_n} [expr {$centre - 4 * $pin_step}] 0 M5

# TOP SCAN PORTS IN THE CHANNELS
# The top's clk chains 32 to 38 run west to east along the band, one seventh
# of the flops each. Chain 32 + k has its port pair below channel k, which is
# the channel nearest the middle of its run. Channel 3 is the centre, so
# chain 35 joins the centre group with the bridge's chain 39.
for {set channel 0} {$channel < 7} {incr channel} {
  if {$channel == 3} continue
  set chain [expr {32 + $channel}]
  set x [expr {$first_bank_x + $channel * $bank_pitch + $bank_width + ($bank_pitch - $bank_width) / 2}]
  set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  spread_pins [list scan_in\[$chain\] scan_out\[$chain\]] [expr {$x - $pin_step}] [expr {2 * $pin_step}] M5
  lappend placed_ports scan_in\[$chain\] scan_out\[$chain\]
}

set west_groups [list [port_names nl_rsp_*] [port_names h*]]
set east_groups [list [port_names nl_req_*] [port_names {scan_en test_mode scan_in scan_out}]]
set x [expr {$centre - 8 * $pin_step}]
foreach group $west_groups {
  set x [spread_pins $group $x [expr {-$pin_step}] M5]
  set x [expr {$x - 8 * $pin_step}]
}
set x [expr {$centre + 8 * $pin_step}]
foreach group $east_groups {
  set x [spread_pins $group $x $pin_step M5]
  set x [expr {$x + 8 * $pin_step}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_stage 2_floorplan
