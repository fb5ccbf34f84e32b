set level [expr {[info exists ::env(MARGIN_LEVEL)] ? $::env(MARGIN_LEVEL) : "pool_bank"}]
if {$level eq "pool"} {
  source flow/top/corners.tcl
} else {
  source flow/bank/setup.tcl
}
set_thread_count [expr {[info exists ::env(RC_THREADS)] ? $::env(RC_THREADS) : 8}]
set stage $::env(MARGIN_STAGE)
set database $::env(MARGIN_DB)
set output_file $::env(MARGIN_SLACKS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {$stage ni {place cts grt route}} {
  fail "MARGIN_STAGE is $stage, not one of place, cts, grt, route"
}
if {![file exists $database]} {
  fail "$database is missing"
}

# TIMING VIEW OF THE STAGE
# Each stage is timed as its own script times it. Placement has ideal clocks and the slow
# corner only, the later stages have the tree and both corners, and the routed bank is
# timed on its extraction.
if {$level ni {pool_bank pool}} {
  fail "MARGIN_LEVEL is $level, not pool_bank or pool"
}
set corners [expr {$stage eq "place" ? "slow" : "slow fast"}]
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
if {$level eq "pool"} {
  read_corners $corners
  read_db $database
  read_sdc constraints/pool.func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
  }
  set_wire_estimates
} else {
  read_db $database
  read_corners $corners
  read_sdc $sdc_func
  if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
  }
  set_parasitics
}

switch $stage {
  place -
  cts {
    estimate_parasitics -placement
  }
  grt {
    if {![grt::have_routes]} {
      fail "$database holds no global route"
    }
    estimate_parasitics -global_routing
  }
  route {
    set spef $::env(MARGIN_SPEF)
    if {![file exists $spef]} {
      fail "$spef is missing"
    }
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
}

# ENDPOINT SLACKS
set output [open $output_file w]
puts $output "endpoint,setup_ps,hold_ps"
set count 0
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [expr {$stage eq "place" ? "" : [get_property $pin slack_min]}]
  if {abs($setup) > 1e20} {
    continue
  }
  puts $output [format "%s,%.2f,%s" [get_full_name $pin] $setup [expr {$hold eq "" || abs($hold) > 1e20 ? "" : [format %.2f $hold]}]]
  incr count
}
close $output
if {$count == 0} {
  fail "no constrained endpoints in $database"
}
puts [format "stage_margins: %s, %d endpoints, worst setup %.1f ps, written to %s" $stage $count \
  [expr {[sta::worst_slack_cmd max] * 1e12}] $output_file]
