source flow/top/corners.tcl
source flow/clock_leaves.tcl
read_corners {slow fast}
set ::clock_tree_built 1
read_stage 8_route
set_propagated_clock [all_clocks]
set_wire_estimates
set_dont_use $::env(TOP_DONT_USE)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# ECO ON THE ROUTED TOP
# The last misses are mended on the extracted wires: design rules, setup by cell changes
# and hold with the delay cells; then the top is routed again along its guides, as the
# bank's ECO does.

define_process_corner -ext_model_index 0 X
source flow/platform_vias.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/9_eco.before.spef
read_spef -corner slow $::env(TOP_BUILD)/9_eco.before.spef
read_spef -corner fast $::env(TOP_BUILD)/9_eco.before.spef
read_constraints
source flow/rc/pool.tcl
report_stage "eco before repair"
report_bank_clocks

# What the ECO changes is found by comparing each cell's place and master before and
# after it.
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# BANK CLOCKS
# Matching the banks to the top's registers here, with delay buffers on the extracted
# wires, was tried and dropped (top_eco_g): the routed trunk's excess delay was wire
# delay, the same at both corners, which no chain of buffers matches at both; the
# errors of 23 ps either way cost 5,055 hold buffers. The tree stage's 50 um trunk
# stages keep that excess small instead, and this stage only reports the banks' clocks.

remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ELECTRICAL
# The test inputs are freed for repair_design, as in the global-route stage. Slews are
# repaired down to 80% of the limit, since every net is routed again afterwards and the
# bank's second ECO round found new wires slower than old ones by up to 17% (375 ps
# against 320 on a net the repair had passed, bank_eco_o2).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# CLOCK LEAVES
# As in the bank, register clock pins above 60 ps at SS get a buffer of their own. The
# stations' registers stand in rows along the banks' edges, and sign-off read 261.0 ps at
# TT on 74 pins of such leaves (top_signoff_h).
split_clock_leaves 60 BUFx12_ASAP7_75t_SL

# TIMING
# Setup by cell changes only, then hold with the delay cells in both modes. The inputs
# that run straight to the banks are left to them: repairing them too inserted 10,023
# hold buffers and left -57.6 ps (top_eco_kb), since their hold comes from the banks'
# clocks against the top's, which the tree stage matches.
repair_timing -setup -sequence "vt_swap,sizeup,swap" -skip_gate_cloning -skip_last_gasp -max_passes 10
repair_hold
repair_shift_hold
check_gate_enables
report_stage "eco after repair"

# LEGALIZE
# Unchanged cells are locked while the new and resized ones are legalized, and placed
# again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_places $name]
      && [dict get $before_places $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE AGAIN
# Every signal net loses its wires and keeps its guides, and the detailed router routes
# the whole top again along them. With only the changed nets unwired, the bank's ECO
# router found guides that reach none of their pins on thousands of untouched nets
# (bank_eco_m).
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: $unwired nets unwired"
global_route -end_incremental -allow_congestion
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect

set_routing_layers -signal $::signal_layers -clock $::clock_layers
# Pinned (TOP_ECO_THREADS), since the router's result depends on its thread count
set_thread_count $::env(TOP_ECO_THREADS)
# Up to 20 iterations, as in the bank's ECO, since the late ones take seconds with few
# markers left. The route stage's cap of six left 3 markers (top_route_k).
detailed_route -droute_end_iter 19 \
  -output_drc $reports/9_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set drc [open $reports/9_eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "eco: $markers markers"

if {[check_antennas -report_file $reports/9_eco_antenna.rpt]} {
  error "eco: antenna violations, see $reports/9_eco_antenna.rpt"
}
if {![design_is_routed]} {
  error "eco: the top has unrouted nets"
}
write_stage 9_eco
