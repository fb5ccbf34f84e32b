source flow/bank/setup.tcl
read_db $build/7_grt.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitics

# FILL
# Every row is filled before detailed routing. Decap cells placed after it can break
# spacing to wires that the router has already drawn next to them. Each threshold needs
# fill of its own next to its cells, so the list is taken in all three.
set fill_cells {}
foreach cell [cell_list fill] {
  foreach vt $vts {
    lappend fill_cells [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
# The router's result depends on its thread count, so the count is pinned. Ten leave
# room for the top's stages beside it.
set_thread_count 10
# The routing layers, M2 to M6, are those that set_parasitics gives the global router.
# The option names the last iteration, counted from 0, so the router runs at most seven.
# A route that does not converge still ends with its markers written, and the later
# stages can run on it.
detailed_route -output_drc $build/8_route.drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 6

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so there is nothing to
# repair with. The check stays, so that a rule added to the LEF stops the flow here.
if {[check_antennas -report_file $build/8_route.antenna.rpt]} {
  error "route: antenna violations, see $build/8_route.antenna.rpt"
}

if {![design_is_routed]} {
  error "route: the bank has unrouted nets"
}
write_db $build/8_route.odb
