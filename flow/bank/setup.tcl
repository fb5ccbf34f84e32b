set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]
set build [expr {[info exists ::env(BANK_BUILD)] ? $::env(BANK_BUILD) : "build/bank"}]
set sdc_func [expr {[info exists ::env(BANK_SDC)] ? $::env(BANK_SDC) : "constraints/pool_bank.func.sdc"}]
set_thread_count [expr {[info exists ::env(BANK_THREADS)] ? $::env(BANK_THREADS) : 8}]

set vts {L R SL}
set macro_masters {fakeregfile_128x64 fakeregfile_32x46}

proc read_physical {} {
  global platform vts macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# The slow corner, which sets every setup figure of the bank
proc read_timing {} {
  global platform vts macro_masters
  source $platform/liberty_suppressions.tcl
  foreach vt $vts {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc cell_list {name} {
  set entries {}
  set file [open flow/cells/$name.txt]
  foreach line [split [read $file] "\n"] {
    regsub {#.*} $line {} line
    if {[string trim $line] ne ""} {
      lappend entries [string trim $line]
    }
  }
  close $file
  return $entries
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Order instances by the first bracketed number in their names, the generate index
proc by_index {insts} {
  set keyed {}
  foreach inst $insts {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "no index in the name of [$inst getName]"
    }
    lappend keyed [list $index $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Wire parasitics of every estimate: the per-layer values and the signal and clock
# averages fitted to the extracted bank (flow/rc/pool_bank.tcl, from make rc-tables). The
# platform's figures had put the bank's slack 185 ps better at placement than at sign-off.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  source flow/rc/pool_bank.tcl
  set_routing_layers -signal M2-M6 -clock M4-M6
}

# Libraries of several corners for repair, or of one corner for a timing view. The
# register files have one view, which serves every corner under its own derate.
proc read_corners {corners} {
  global platform vts macro_masters
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $vts {
      foreach family {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_*.lib*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Hold repair with the delay cells of flow/cells/hold_delay.txt, which every other
# repair leaves alone. The resizer picks the buffer with the most hold delay per area, so
# with these free it takes HB4xp67. Buffer pruning is off meanwhile, since it keeps only a
# few drive strengths and could drop the delay cells again.
proc repair_hold {args} {
  set cells [get_lib_cells [cell_list hold_delay]]
  if {![llength $cells]} {
    error "repair_hold: no library cell matches flow/cells/hold_delay.txt"
  }
  unset_dont_use $cells
  set_opt_config -disable_buffer_pruning true
  repair_timing -hold {*}$args
  set_opt_config -disable_buffer_pruning false
  set_dont_use $cells
}

# Mean clock arrival at a list of pins, max (slow) or min (fast)
proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc macro_insts {} {
  global macro_masters
  set found {}
  foreach master $macro_masters {
    lappend found {*}[insts_of $master]
  }
  return $found
}

# Slack and area figures of a stage, one line each, for the run table
proc report_stage {stage} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cell area %.1f um2" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $area]
}
