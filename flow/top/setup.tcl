set_thread_count $::env(TOP_THREADS)

# LIBRARIES
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(BANK_LIB)] && [file exists $::env(BANK_LIB)]} {
  read_liberty $::env(BANK_LIB)
}

# M5 SUPPLY STRAPS
# pdn.tcl lays them, and the floorplan keeps the south-edge pins clear of them: pins at
# their x met the straps' lower ends beside the lowest VSS rail, where the router left
# 53 of its 55 markers (top_route_f).
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3

# ROUTING LAYERS
# Signals use M2 to M7; M1 carries only the cells' own pins, and M8 and M9 belong to the
# supply. The global router gives clock nets that drive no register (the trunk to the
# banks and the upper levels of the register trees) M4 to M7. With M6 and M7 alone, for
# less resistance on the trunk, the global router had not removed its overflow after 50
# extra iterations, and then began to drop the clock nets' rules one at a time (top_grt_h,
# first try).
set signal_layers M2-M7
set clock_layers M4-M7

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc read_stage {name} {
  read_db $::env(TOP_BUILD)/$name.odb
  read_sdc constraints/pool.func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC
# picks when it is read, on the parasitics of that moment. read_stage reads it with no
# wire estimate at all, and in top_r the register that it picked (a far load of a station's
# fill-clock leaf) was 220 ps late on the global-route estimate, so every operand port
# read -130.4 ps against a budget that sign-off, on the final wires, would not have
# counted. Each stage reads the constraints again after each new estimate or extraction.
proc read_constraints {} {
  read_sdc constraints/pool.func.sdc
  set_propagated_clock [all_clocks]
}

proc write_stage {name} {
  write_db $::env(TOP_BUILD)/$name.odb
}

# Slack and area figures of a stage, one line each, for the run table
proc report_stage {stage} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cell area %.1f um2" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $area]
}

# STRAIGHT OPERAND NETS
# Nets from an input port to bank pins alone. Each port stands 1.08 um above its bank pin,
# and a repair buffer on such a net can only legalize into the band: with the views' 60 ps
# input limit, repair_design buffered them and global route fell to -160.3 ps (top_grt_x).
# Repairs leave them alone, and their edge comes from the port's driver.
proc straight_input_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set iterms [$net getITerms]
    set outside [lmap iterm $iterms { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : 1} }]
    if {[llength $iterms] && ![llength $outside]} {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}
