source flow/bank/setup.tcl
set_thread_count [expr {[info exists ::env(RC_THREADS)] ? $::env(RC_THREADS) : 8}]
set rc [expr {[info exists ::env(RC_BUILD)] ? $::env(RC_BUILD) : "build/rc"}]
set database [expr {[info exists ::env(RC_DB)] ? $::env(RC_DB) : "$build/final.odb"}]
set level [expr {[info exists ::env(RC_LEVEL)] ? $::env(RC_LEVEL) : "pool_bank"}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# FIT SETTINGS
# The bank routes on M2 to M6 and gives every layer but M7 its fit. The top adds M7, on
# which its long band nets run, and takes the other layers from the bank's fit.
if {$level eq "pool_bank"} {
  set layers {M2 M3 M4 M5 M6}
  set clock_layers {M4 M5 M6}
  set sdc $sdc_func
  set base_fit ""
} elseif {$level eq "pool"} {
  set layers {M7}
  set clock_layers {}
  set sdc constraints/pool.func.sdc
  set base_fit $::env(RC_BASE_FIT)
} else {
  fail "unknown level $level"
}
foreach file [concat $database $platform/rcx_patterns.rules $platform/setRC.tcl $sdc $base_fit] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
file mkdir $rc
set single_share 0.8       ;# a net counts for a layer when this share of its wire lies on it
set shortest_um 5.0
set fewest_nets 20

# PLATFORM VALUES
# The table is read from setRC.tcl itself, so that "before" is what the flow sources.
set platform_rc {}
set file [open $platform/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
    dict set platform_rc $layer [list [expr {double($res)}] [expr {double($cap)}]]
  } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via res]} {
    dict set platform_rc $via [list [expr {double($res)}] 0.0]
  } elseif {[regexp {^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
    dict set platform_rc $kind [list [expr {double($res)}] [expr {double($cap)}]]
  }
}
close $file
set all_layers {M1 M2 M3 M4 M5 M6 M7}
foreach key [concat $all_layers signal clock] {
  if {![dict exists $platform_rc $key]} {
    fail "$platform/setRC.tcl has no value for $key"
  }
}

# DATABASE
read_db $database
read_corners {slow}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {![design_is_routed]} {
  fail "$database is not routed"
}

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
if {[dict size $clock_nets] == 0} {
  fail "no clock nets found in $database"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
source flow/platform_vias.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $rc/rcx.spef

# ROUTED LENGTH BY LAYER
# The decoder walks each wire as paths of points. A via keeps the point and moves the
# path to the other layer, so consecutive points always lie on one layer. Vias are
# counted by their cut layer (V2 joins M2 and M3).
proc wire_lengths {wire} {
  set lengths {}
  set vias {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      dict incr vias [regsub {^M} [[[$decoder getVia] getBottomLayer] getName] V]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict incr vias [regsub {^M} [[[$decoder getTechVia] getBottomLayer] getName] V]
    }
  }
  return [list $lengths $vias]
}

# Extraction gives each via a resistance close to the platform's (about 17 ohm from V1
# to V3). The fit takes the vias off each net's resistance at the platform's values, and
# the fitted file keeps them.
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  lassign [wire_lengths $wire] lengths vias
  set total 0.0
  set by_layer {}
  dict for {layer length} $lengths {
    dict set by_layer $layer [um $length]
    set total [expr {$total + [um $length]}]
  }
  set via_count 0
  set via_resistance 0.0
  dict for {via count} $vias {
    if {![dict exists $platform_rc $via]} {
      fail "$via of net [$net getName] has no resistance in $platform/setRC.tcl"
    }
    incr via_count $count
    set via_resistance [expr {$via_resistance + $count * [lindex [dict get $platform_rc $via] 0]}]
  }
  set resistance [expr {[$net getTotalResistance]}]
  set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  set kind [expr {[dict exists $clock_nets [$net getName]] ? "clock" : "signal"}]
  lappend nets [list [$net getName] $kind $total $by_layer $via_count $resistance $capacitance $via_resistance]
}

# NET TABLE
# Extraction gives ohm and fF, the estimates take kohm/um and fF/um.
set output [open $rc/rc_nets.csv w]
puts $output "net,kind,length_um,[join [lmap layer $all_layers {string cat ${layer}_um}] ,],vias,via_r_ohm,r_ohm,c_ff"
foreach entry $nets {
  lassign $entry name kind total by_layer vias resistance capacitance via_resistance
  set row [list $name $kind [format %.3f $total]]
  foreach layer $all_layers {
    lappend row [format %.3f [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0}]]
  }
  lappend row $vias [format %.1f [expr {1000 * $via_resistance}]] [format %.3f $resistance] [format %.4f $capacitance]
  puts $output [join $row ,]
}
close $output

# FIT
# Each layer is fitted on the nets that lie mostly on it. The rest of such a net is
# taken off at the current value of its other layers, and the layers are fitted again
# until the values settle. Clock layers with too few clock nets are left out of the
# clock table.
proc layer_fit {entries layers kind start required} {
  global single_share shortest_um fewest_nets
  set members {}
  foreach layer $layers {
    dict set members $layer {}
  }
  foreach entry $entries {
    lassign $entry name net_kind total by_layer vias net_r net_c
    if {$net_kind ne $kind || $total < $shortest_um || $net_r <= 0 || $net_c <= 0} {
      continue
    }
    foreach layer $layers {
      if {[dict exists $by_layer $layer] && [dict get $by_layer $layer] >= $single_share * $total} {
        dict lappend members $layer $entry
      }
    }
  }
  foreach layer $layers {
    if {[llength [dict get $members $layer]] < $fewest_nets} {
      if {$required} {
        fail "$kind nets mostly on $layer: [llength [dict get $members $layer]], fewer than $fewest_nets to fit"
      }
      dict unset members $layer
    }
  }

  set values $start
  for {set round 0} {$round < 8} {incr round} {
    dict for {layer layer_members} $members {
      set length 0.0
      set resistance 0.0
      set capacitance 0.0
      foreach entry $layer_members {
        lassign $entry name net_kind total by_layer vias net_r net_c via_r
        set other_r $via_r
        set other_c 0.0
        dict for {other other_length} $by_layer {
          if {$other ne $layer} {
            lassign [dict get $values $other] r c
            set other_r [expr {$other_r + $r * $other_length}]
            set other_c [expr {$other_c + $c * $other_length}]
          }
        }
        set length [expr {$length + [dict get $by_layer $layer]}]
        set resistance [expr {$resistance + $net_r / 1000.0 - $other_r}]
        set capacitance [expr {$capacitance + $net_c - $other_c}]
      }
      dict set values $layer [list [expr {$resistance / $length}] [expr {$capacitance / $length}]]
    }
  }

  set result {}
  dict for {layer layer_members} $members {
    lassign [dict get $values $layer] r c
    if {$r <= 0 || $c <= 0} {
      fail [format "$kind fit on $layer is not positive: %.4g kohm/um, %.4g fF/um" $r $c]
    }
    set sum_r 0.0
    set sum_c 0.0
    foreach entry $layer_members {
      lassign $entry name net_kind total by_layer vias net_r net_c via_r
      set model_r $via_r
      set model_c 0.0
      dict for {other other_length} $by_layer {
        lassign [dict get $values $other] other_r other_c
        set model_r [expr {$model_r + $other_r * $other_length}]
        set model_c [expr {$model_c + $other_c * $other_length}]
      }
      set sum_r [expr {$sum_r + pow($model_r * 1000.0 / $net_r - 1.0, 2)}]
      set sum_c [expr {$sum_c + pow($model_c / $net_c - 1.0, 2)}]
    }
    set count [llength $layer_members]
    dict set result $layer [list $r $c $count [expr {sqrt($sum_r / $count)}] [expr {sqrt($sum_c / $count)}]]
  }
  return $result
}

set signal_values [dict filter $platform_rc key M*]
set base_vias {}
if {$base_fit ne ""} {
  set file [open $base_fit]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
      dict set signal_values $layer [list [expr {double($res)}] [expr {double($cap)}]]
    } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via res]} {
      dict set base_vias $via [expr {double($res)}]
    }
  }
  close $file
}
# The top routes so little on M7 that it may have too few nets to fit it. M7 then keeps
# the platform's value, and the table says so.
set signal_fit [layer_fit $nets $layers signal $signal_values [expr {$level eq "pool_bank"}]]
dict for {layer fit} $signal_fit {
  dict set signal_values $layer [lrange $fit 0 1]
}
set clock_fit [layer_fit $nets $clock_layers clock $signal_values 0]

# WIRE AVERAGES
# Placement and clock tree estimates take one value for all signal wires and one for
# all clock wires, the totals of the extracted nets over their routed length, with the
# vias taken off.
proc wire_average {entries kind} {
  set length 0.0
  set resistance 0.0
  set capacitance 0.0
  foreach entry $entries {
    lassign $entry name net_kind total by_layer vias net_r net_c via_r
    if {$net_kind eq $kind} {
      set length [expr {$length + $total}]
      set resistance [expr {$resistance + $net_r / 1000.0 - $via_r}]
      set capacitance [expr {$capacitance + $net_c}]
    }
  }
  if {$length <= 0} {
    fail "no routed $kind wires"
  }
  return [list [expr {$resistance / $length}] [expr {$capacitance / $length}] $length]
}

set signal_wire [wire_average $nets signal]
set clock_wire [wire_average $nets clock]

# VIAS FOR ESTIMATES
# Global route holds far fewer vias than the router puts down, most of them at pin access:
# net3754 of bank_route_u, with 61 pins and 186 um of wire, has 351 vias for 6.0 of its
# 11.3 kohm, and its wire delay was 91.0 ps on the estimate against 141.2 ps extracted.
# The estimates therefore take the platform's via resistance times one factor, fitted on
# the wire delays of the nets on the worst extracted paths. Delay is close to linear in
# the via resistance, so two estimates give the fit and a third checks it.
set via_scale 1.0
set via_report ""
if {$level eq "pool_bank"} {
  if {![grt::have_routes]} {
    fail "$database holds no global route to fit the estimates' vias on"
  }
  proc apply_estimate_rc {values scale} {
    global platform_rc
    dict for {layer rc} $values {
      set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
    dict for {key value} $platform_rc {
      if {[string match V* $key]} {
        set_layer_rc -via $key -resistance [expr {[lindex $value 0] * $scale}]
      }
    }
  }
  proc wire_arcs {} {
    set arcs {}
    set found [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack]
    foreach path_end $found {
      set points [get_property $path_end points]
      for {set index 1} {$index < [llength $points]} {incr index} {
        set from [get_property [lindex $points [expr {$index - 1}]] pin]
        set to [get_property [lindex $points $index] pin]
        if {[get_property $from direction] eq "output" && [get_property $to direction] eq "input"} {
          dict set arcs [get_full_name $from]/[get_full_name $to] [list $from $to]
        }
      }
    }
    return $arcs
  }
  proc arc_delays {arcs} {
    set delays {}
    dict for {key pins} $arcs {
      lassign $pins from to
      set delay 0.0
      foreach edge {rise fall} {
        set start [get_property $from arrival_max_$edge]
        set end [get_property $to arrival_max_$edge]
        if {$start ne "" && $end ne "" && $start > -1e20 && $end > -1e20} {
          set delay [expr {max($delay, $end - $start)}]
        }
      }
      dict set delays $key $delay
    }
    return $delays
  }

  read_spef $rc/rcx.spef
  set arcs [wire_arcs]
  set extracted_delays [arc_delays $arcs]
  set_parasitics
  apply_estimate_rc $signal_values 1.0
  estimate_parasitics -global_routing
  set single [arc_delays $arcs]
  apply_estimate_rc $signal_values 3.0
  estimate_parasitics -global_routing
  set triple [arc_delays $arcs]
  set numerator 0.0
  set denominator 0.0
  set used 0
  dict for {key extracted} $extracted_delays {
    set slope [expr {([dict get $triple $key] - [dict get $single $key]) / 2.0}]
    if {$extracted < 2.0 || $slope <= 0} {
      continue
    }
    set numerator [expr {$numerator + $slope * ($extracted - [dict get $single $key])}]
    set denominator [expr {$denominator + $slope * $slope}]
    incr used
  }
  if {$used < $fewest_nets} {
    fail "only $used wire arcs of 2 ps or more on the worst paths to fit the vias on"
  }
  set via_scale [expr {1.0 + $numerator / $denominator}]
  if {$via_scale < 1.0} {
    fail [format "fitted via factor %.2f is below the platform's value" $via_scale]
  }
  apply_estimate_rc $signal_values $via_scale
  estimate_parasitics -global_routing
  set fitted [arc_delays $arcs]
  set sums {0.0 0.0 0.0}
  dict for {key extracted} $extracted_delays {
    if {$extracted >= 2.0} {
      lset sums 0 [expr {[lindex $sums 0] + $extracted}]
      lset sums 1 [expr {[lindex $sums 1] + [dict get $single $key]}]
      lset sums 2 [expr {[lindex $sums 2] + [dict get $fitted $key]}]
    }
  }
  set via_report [format "vias for estimates: factor %.2f on the platform's values, fitted on %d wire arcs of the 1,000 worst paths;\nwire delay on them %.0f ps extracted, %.0f ps estimated with the platform's vias, %.0f ps with the factor" \
    $via_scale $used [lindex $sums 0] [lindex $sums 1] [lindex $sums 2]]
}

# FITTED FILE
# M1 keeps the platform's values, since it carries pin access only. The vias take the
# factor above, and the top takes the bank's.
set output [open $rc/layer_rc.tcl w]
set run [expr {[info exists ::env(RC_RUN)] && $::env(RC_RUN) ne "" ? $::env(RC_RUN) : [file normalize $database]}]
puts $output "# Generated by scripts/rc_fit.tcl (make rc-tables): $level wires fitted to OpenRCX on $run"
foreach layer $all_layers {
  lassign [dict get $signal_values $layer] r c
  puts $output [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer $r $c]
}
puts $output [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" {*}[lrange $signal_wire 0 1]]
puts $output [format "set_wire_rc -clock -resistance %.5E -capacitance %.5E" {*}[lrange $clock_wire 0 1]]
puts $output ""
dict for {key value} $platform_rc {
  if {[string match V* $key]} {
    set resistance [expr {[dict exists $base_vias $key] ? [dict get $base_vias $key] : [lindex $value 0] * $via_scale}]
    puts $output [format "set_layer_rc -via %s -resistance %.3E" $key $resistance]
  }
}
close $output

# TABLE
set output [open $rc/layer_rc.txt w]
set row_format "%-8s %-7s %8s %8s %8s %8s %6s %7s %7s"
puts $output [format $row_format wires layer "R before" "R after" "C before" "C after" nets "R rms" "C rms"]
puts $output [format $row_format "" "" ohm/um ohm/um fF/um fF/um "" % %]
foreach {kind fit} [list signal $signal_fit clock $clock_fit] {
  dict for {layer values} $fit {
    lassign $values r c count rms_r rms_c
    lassign [dict get $platform_rc $layer] before_r before_c
    puts $output [format $row_format $kind $layer [format %.1f [expr {$before_r * 1000}]] [format %.1f [expr {$r * 1000}]] \
      [format %.4f $before_c] [format %.4f $c] $count [format %.1f [expr {100 * $rms_r}]] [format %.1f [expr {100 * $rms_c}]]]
  }
}
foreach {kind wire} [list signal $signal_wire clock $clock_wire] {
  lassign [dict get $platform_rc $kind] before_r before_c
  lassign $wire r c length
  puts $output [format $row_format $kind average [format %.1f [expr {$before_r * 1000}]] [format %.1f [expr {$r * 1000}]] \
    [format %.4f $before_c] [format %.4f $c] "" "" ""]
}
foreach layer $layers {
  if {![dict exists $signal_fit $layer]} {
    puts $output "signal   $layer not fitted: fewer than $fewest_nets nets lie mostly on it, so it keeps the platform's value"
  }
}
puts $output [format "routed length %.0f um signal, %.0f um clock, %d nets" [lindex $signal_wire 2] [lindex $clock_wire 2] [llength $nets]]
if {$via_report ne ""} {
  puts $output $via_report
}
close $output

set file [open $rc/layer_rc.txt]
puts -nonewline [read $file]
close $file
puts "rc_fit: wrote $rc/layer_rc.tcl, $rc/layer_rc.txt, $rc/rc_nets.csv and $rc/rcx.spef"
