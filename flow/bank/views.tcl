source flow/bank/setup.tcl
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
set views $build/views
file mkdir $views
read_db $build/final.odb

# One corner a session. With several loaded, every view takes the slow corner's clock
# to output, which hides hold misses at the top.
read_corners [list $corner]

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the view is
# written from a copy of the functional constraints without set_driving_cell.
set input [open $sdc_func]
set output [open $views/pool_bank.views.sdc w]
foreach line [split [read $input] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $views/pool_bank.views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pool_bank_$suffix -cell_name pool_bank $views/pool_bank_$suffix.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pool_bank.lef
}
