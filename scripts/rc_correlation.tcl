source flow/bank/setup.tcl
set_thread_count [expr {[info exists ::env(RC_THREADS)] ? $::env(RC_THREADS) : 8}]
set rc [expr {[info exists ::env(RC_BUILD)] ? $::env(RC_BUILD) : "build/rc"}]
set database [expr {[info exists ::env(RC_DB)] ? $::env(RC_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "$rc/rcx.spef"}]
# The values that the flow estimates with, unless RC_LAYERS names a fresh fit
set layer_rc [expr {[info exists ::env(RC_LAYERS)] ? $::env(RC_LAYERS) : "flow/rc/pool_bank.tcl"}]
set report [expr {[info exists ::env(RC_REPORT)] ? $::env(RC_REPORT) : "$rc/rc_correlation.rpt"}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [list $database $spef $layer_rc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {[file mtime $spef] < [file mtime $database]} {
  fail "$spef is older than $database"
}

# TARGET
set path_count 1000
set limit 0.05

# DATABASE
read_db $database
read_corners {slow}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitics
source $layer_rc
if {![design_is_routed]} {
  fail "$database is not routed"
}
if {![grt::have_routes]} {
  fail "$database holds no global route to estimate from"
}

# The delay of a path runs from the clock pin of its launching register, or from its
# input port, to the endpoint. It takes in clock-to-output and the data wires, and leaves
# out the clock tree, which both parasitics see in the arrival.
proc launch_pin {path_end} {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    return $start
  }
  foreach edge [get_timing_edges -to $start] {
    set from [get_property $edge from_pin]
    if {[get_property $from is_register_clock]} {
      return $from
    }
  }
  error "no launch pin for [get_full_name $start]"
}

# Times are kept in ps. Pins are kept as objects, because their names hold brackets.
# The arrival at a launch pin is asked for only after every path end has been read,
# because the query brings the search up to date, and that frees the path ends.
proc path_record {path_end} {
  set pins [lmap point [get_property $path_end points] {get_property $point pin}]
  set launch [launch_pin $path_end]
  set tag [[$path_end path] tag]
  regexp {^\S+ \S+ ([v^])} $tag -> end_mark
  regexp {^\S+ \S+ \S+ \S+ ([v^]) } $tag -> clock_mark
  return [dict create launch $launch start [get_full_name $launch] end_pin [lindex $pins end] \
    end [get_full_name [lindex $pins end]] end_edge [expr {$end_mark eq "^" ? "rise" : "fall"}] \
    pins $pins names [lmap pin $pins {get_full_name $pin}] \
    first_arrival [get_property [lindex [get_property $path_end points] 0] arrival] \
    clock_edge [expr {$clock_mark eq "^" ? "rise" : "fall"}] \
    arrival [expr {[$path_end data_arrival_time] * 1e12}] slack [expr {[$path_end slack] * 1e12}]]
}

proc add_delays {records} {
  set result {}
  dict for {end record} $records {
    set launch [dict get $record launch]
    if {[$launch is_top_level_port]} {
      set time [dict get $record first_arrival]
    } else {
      set time [get_property $launch arrival_max_[dict get $record clock_edge]]
    }
    dict set record delay [expr {[dict get $record arrival] - $time}]
    dict set result $end $record
  }
  return $result
}

# EXTRACTED PATHS
# The 1,000 worst endpoints are taken from the extracted timing, each with its worst path.
# Path groups are searched together, and an endpoint that ends paths of two groups keeps
# its worse one.
read_spef $spef
set extracted_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set found [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set extracted {}
foreach path_end $found {
  set record [path_record $path_end]
  set end [dict get $record end]
  if {![dict exists $extracted $end]} {
    dict set extracted $end $record
  }
  if {[dict size $extracted] == $path_count} {
    break
  }
}
if {[dict size $extracted] < $path_count} {
  fail "only [dict size $extracted] constrained endpoints, $path_count needed"
}
set extracted [add_delays $extracted]

# GLOBAL-ROUTE PATHS
# Each path is timed again from the same launch pin to the same endpoint and edge. Where
# the worst path between the two takes other pins under the estimate, it is timed once
# more through every pin of the extracted path.
estimate_parasitics -global_routing
set estimated_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$estimated_wns == $extracted_wns} {
  fail "the global-route estimate left the extracted worst slack unchanged, so it did not replace the SPEF"
}

set groups {}
set launches {}
dict for {end record} $extracted {
  dict lappend groups [list [dict get $record start] [dict get $record end_edge]] $end
  dict set launches [dict get $record start] [dict get $record launch]
}
set estimated {}
set retimed 0
dict for {key ends} $groups {
  lassign $key start edge
  set launch [dict get $launches $start]
  set end_pins [lmap end $ends {dict get $extracted $end end_pin}]
  set found [find_timing_paths -path_delay max -from $launch -${edge}_to $end_pins \
    -group_path_count [llength $ends] -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $found {
    set record [path_record $path_end]
    set end [dict get $record end]
    if {[dict get $record start] ne $start || ![dict exists $extracted $end]} {
      continue
    }
    if {[dict get $record names] eq [dict get $extracted $end names]} {
      dict set estimated $end $record
    }
  }
  foreach end $ends {
    if {[dict exists $estimated $end]} {
      continue
    }
    set through {}
    set first [expr {[$launch is_top_level_port] ? 1 : 0}]
    foreach pin [lrange [dict get $extracted $end pins] $first end-1] {
      lappend through -through $pin
    }
    set found [find_timing_paths -path_delay max -from $launch {*}$through \
      -${edge}_to [dict get $extracted $end end_pin] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] != 1} {
      fail "the extracted path from $start to $end has no global-route timing"
    }
    set record [path_record [lindex $found 0]]
    if {[dict get $record names] ne [dict get $extracted $end names]} {
      fail "the global-route path from $start to $end takes other pins"
    }
    dict set estimated $end $record
    incr retimed
  }
}
set estimated [add_delays $estimated]

# COMPARISON
set rows {}
dict for {end record} $extracted {
  set reference [dict get $record delay]
  set estimate [dict get $estimated $end delay]
  set error [expr {($estimate - $reference) / $reference}]
  lappend rows [list $error $reference $estimate [dict get $record arrival] [dict get $estimated $end arrival] \
    [dict get $record slack] [dict get $estimated $end slack] [dict get $record start] $end]
}
set rows [lsort -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0]) ? 1 : 0}
}}} $rows]

set output [open $rc/rc_correlation.csv w]
puts $output "start,end,extracted_delay_ps,estimated_delay_ps,error_percent,extracted_arrival_ps,estimated_arrival_ps,extracted_slack_ps,estimated_slack_ps"
foreach row $rows {
  lassign $row error reference estimate extracted_arrival estimated_arrival extracted_slack estimated_slack start end
  puts $output [format "%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f" $start $end $reference $estimate [expr {100 * $error}] \
    $extracted_arrival $estimated_arrival $extracted_slack $estimated_slack]
}
close $output

set bins {-1e9 -10 -5 -2 0 2 5 10 1e9}
set counts [lrepeat [expr {[llength $bins] - 1}] 0]
set sum 0.0
set square 0.0
set failures 0
foreach row $rows {
  set percent [expr {100 * [lindex $row 0]}]
  set sum [expr {$sum + $percent}]
  set square [expr {$square + $percent * $percent}]
  if {abs($percent) > 100 * $limit} {
    incr failures
  }
  for {set bin 0} {$bin < [llength $counts]} {incr bin} {
    if {$percent >= [lindex $bins $bin] && $percent < [lindex $bins [expr {$bin + 1}]]} {
      lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
  }
}
set mean [expr {$sum / [llength $rows]}]
set deviation [expr {sqrt(max(0.0, $square / [llength $rows] - $mean * $mean))}]

set output [open $report w]
puts $output "database $database"
puts $output "parasitics $spef against global route with $layer_rc"
puts $output [format "worst setup slack %.1f ps extracted, %.1f ps global route" $extracted_wns $estimated_wns]
puts $output [format "paths %d, %d of them timed through the extracted pins" [llength $rows] $retimed]
puts $output [format "delay error (global route - extracted) / extracted: mean %+.2f%%, deviation %.2f%%, largest %+.2f%%" \
  $mean $deviation [expr {100 * [lindex $rows 0 0]}]]
puts $output ""
puts $output "error %         paths"
for {set bin 0} {$bin < [llength $counts]} {incr bin} {
  set low [lindex $bins $bin]
  set high [lindex $bins [expr {$bin + 1}]]
  set label [expr {$low < -1e8 ? "below $high" : $high > 1e8 ? "$low and above" : "$low to $high"}]
  puts $output [format "%-15s %5d" $label [lindex $counts $bin]]
}
puts $output ""
puts $output [format "%8s %8s %7s %8s %8s  %s" extracted estimate error "slack ex" "slack gr" "launch -> endpoint"]
foreach row [lrange $rows 0 9] {
  lassign $row error reference estimate extracted_arrival estimated_arrival extracted_slack estimated_slack start end
  puts $output [format "%8.1f %8.1f %+6.2f%% %8.1f %8.1f  %s -> %s" $reference $estimate [expr {100 * $error}] \
    $extracted_slack $estimated_slack $start $end]
}
puts $output ""
puts $output [format "paths beyond %.0f%%: %d" [expr {100 * $limit}] $failures]
close $output
set file [open $report]
puts -nonewline [read $file]
close $file

if {$failures > 0} {
  fail [format "%d of %d paths differ by more than %.0f%% between global route and extraction" $failures [llength $rows] [expr {100 * $limit}]]
}
puts "rc_correlation: $path_count paths within [expr {round(100 * $limit)}]%"
