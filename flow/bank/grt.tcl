source flow/bank/setup.tcl
read_db $build/6_cts.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use [cell_list dont_use]

# GLOBAL ROUTE
# M1 carries only the cells' own pins. The kit's quarter of each layer is kept back for
# the detailed router.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
# Clock nets keep the default rule, and the router stops its congestion rounds after 15
# and leaves any overflow to the detailed router. With the tree's doubled spacing on 492
# clock nets and 71% of the core filled by hold buffers (bank_grt_f), it spent 15 rounds
# on each clock net in turn, dropping the rule of one net at a time (GRT-0273).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: default rule restored on $ndr_nets clock nets"
global_route -congestion_report_file $build/7_grt.congestion.rpt -verbose -congestion_iterations 15 -allow_congestion
estimate_parasitics -global_routing
report_stage "grt before repair"

# REPAIR
# Setup repair works on the worst endpoint for up to 200 passes, then swaps threshold
# voltages on the rest. With 20 passes the installed OpenROAD (26Q2) left -119.4 ps
# (TNS -103.8 ns), its passes having gained 12 ps on the worst path; with 200 it reads -55.0 ps
# (TNS -11.9 ns) in 14 minutes at 4 threads. Repairing every endpoint for 20 passes each
# read -59.0 ps (TNS -23.2 ns) and took longer (runs/bank_grt_z.rst).
repair_design
repair_timing -setup -repair_tns 0 -max_passes 200 -skip_gate_cloning -skip_last_gasp
report_stage "grt after setup repair"

# USEFUL SKEW
# After the repair, the few registers that start the failing paths take an earlier clock
# where their own inputs and the hold of their outputs allow it (flow/bank/useful_skew.tcl).
# Their clock nets are routed again incrementally, and setup and hold are repaired again.
source flow/bank/useful_skew.tcl
global_route -start_incremental
set skew_moves [useful_skew]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_useful_skew $skew_moves
report_stage "grt after useful skew"

# WIDE NETS
# Nets of 48 loads or more on paths within the stage's 25 ps setup margin get a buffer
# per group of at most 24 loads (flow/bank/split_loads.tcl). On bank_us's global route
# this took the stage from -28.5 ps (TNS -1.35 ns) to -7.7 ps (TNS -0.04 ns) before any
# repair, on 25 nets whose farthest loads had 31 to 100 ps of wire delay.
source flow/bank/split_loads.tcl
global_route -start_incremental
split_wide_nets
global_route -end_incremental -allow_congestion

# The new nets stay marked for an incremental update, which the placement estimate clears
# and the global-route estimate does not. Without it the next repair stops with EST-0104.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_stage "grt after splitting wide nets"
repair_timing -setup -repair_tns 0 -max_passes 50 -skip_gate_cloning -skip_last_gasp
repair_hold -skip_gate_cloning
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_grt.repair.congestion.rpt -allow_congestion
global_connect
estimate_parasitics -global_routing
report_stage "grt"

write_guides $build/7_grt.guide
write_db $build/7_grt.odb
