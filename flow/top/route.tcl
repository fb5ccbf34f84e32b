source flow/top/setup.tcl
read_db $::env(TOP_BUILD)/7_grt.odb
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# FILL
# Every row is filled before detailed routing, since decap cells placed after it can
# break spacing to wires that the router has already drawn. Each threshold needs fill of
# its own next to its cells, so the list comes in all three.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect

# DETAILED ROUTE
# M1 is used only to reach the cells' pins, as in the global route, and M8 and M9 are
# left to the supply. TOP_ROUTE_ITERATIONS caps the router's iterations (six by default),
# with its markers left in the database. The router numbers its iterations from 0 and
# runs the one it is given as the last.
set_routing_layers -signal $::signal_layers -clock $::clock_layers
# The router's result depends on its thread count, so the count is pinned here, whatever
# TOP_THREADS gives the other stages.
set_thread_count 10
set iterations {}
if {$::env(TOP_ROUTE_ITERATIONS) ne ""} {
  set iterations [list -droute_end_iter [expr {$::env(TOP_ROUTE_ITERATIONS) - 1}]]
}
detailed_route {*}$iterations \
  -output_drc $reports/8_route_drc.rpt -drc_report_iter_step 5 -verbose 1

set drc [open $reports/8_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "route: $markers markers"

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so there is nothing to
# repair with. The check stays, so that a rule added to the LEF stops the flow here.
if {[check_antennas -report_file $reports/8_route_antenna.rpt]} {
  error "route: antenna violations, see $reports/8_route_antenna.rpt"
}

if {![design_is_routed]} {
  error "route: the top has unrouted nets"
}
write_stage 8_route
