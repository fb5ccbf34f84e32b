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

# INPUT SLEW
# The model's setup and hold values are scalars, taken with an ideal edge at each pin, so
# a slow edge at a bank input goes untimed at the top. Each input gets a max_transition of
# 60 ps, which the top's repair and sign-off then keep to. In top_route_v a 407 um net
# reached dn_over[1] with 1,190 ps of slew, and the top read +108.2 ps on the view where
# flat timing read -280.8 ps.
set library [open $views/pool_bank_$suffix.lib]
set text [read $library]
close $library
set count [regsub -all {direction : input;} $text "direction : input;\n      max_transition : 60.0;" text]
if {$count == 0} {
  puts "views: no input pin found in pool_bank_$suffix.lib"
  exit 1
}
set library [open $views/pool_bank_$suffix.lib w]
puts -nonewline $library $text
close $library
puts "views: max_transition of 60 ps on $count input pins"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pool_bank.lef
}
