# GROUPS MATCHED AGAIN ON GLOBAL-ROUTE WIRES
# The tree stage matches the groups below the spine's taps on placement estimates. On the
# global route the spine's nets came out 10 to 60% heavier, and the taps arrived 85 ps
# (the centre) to 141 ps (the bank taps) later at FF than matched (top_t2), which put the
# centre before the stations and the top's registers 30 to 90 ps after the banks at SS.
# Here every group is brought to the latest one again, at SS and at FF, by delay buffers
# ahead of its root, with the arrivals of the first global route. Groups of fewer than
# rematch_min_registers registers do not set the target. A bank's clock is its pin's
# arrival plus the latency of its view. The port budgets count from the mean register
# arrival, so the latency that this adds costs the ports nothing.
set rematch_min_registers 20

# The loads of the tap nets: the nets that spine buffers drive and that feed no spine buffer
proc tap_loads {} {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_spine_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set inputs {}
    set spine 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match clock_spine_* [[$iterm getInst] getName]]} {
        set spine 1
      }
      lappend inputs $iterm
    }
    if {!$spine} {
      lappend loads {*}$inputs
    }
  }
  return $loads
}

# The clock pins below a load of a tap net, through buffers and clock gates; a bank's pin
# stands for the bank
proc load_sinks {root} {
  set pending [list $root]
  set sinks {}
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend sinks $iterm
      continue
    }
    set name [$master getName]
    if {[regexp {^(BUF|INV|HB)} $name]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $name]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lappend pending $load
      }
    }
  }
  return $sinks
}

# {slow fast register-count} for a load of a tap net
proc load_clock {root} {
  set sinks [load_sinks $root]
  if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    set pin [get_pins [[[lindex $sinks 0] getInst] getName]/clk]
    return [list [expr {[get_property $pin arrival_max_rise] + [bank_latency slow]}] \
      [expr {[get_property $pin arrival_min_rise] + [bank_latency fast]}] 1000]
  }
  set pins [lmap iterm $sinks {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  if {![llength $pins]} {
    error "rematch: no register below [[$root getInst] getName]"
  }
  return [list [mean_arrival $pins max] [mean_arrival $pins min] [llength $pins]]
}

proc rematch_groups {} {
  unset_timing_derate
  set groups {}
  foreach root [tap_loads] {
    lappend groups [list $root {*}[load_clock $root]]
  }
  set target_slow -1e9
  set target_fast -1e9
  set early_slow 1e9
  set late_slow -1e9
  foreach group $groups {
    lassign $group root slow fast count
    set early_slow [expr {min($early_slow, $slow)}]
    set late_slow [expr {max($late_slow, $slow)}]
    if {$count >= $::rematch_min_registers} {
      set target_slow [expr {max($target_slow, $slow)}]
      set target_fast [expr {max($target_fast, $fast)}]
    }
  }
  puts [format "rematch: %d groups from %.1f to %.1f ps at SS; target %.1f ps at SS, %.1f ps at FF" \
    [llength $groups] $early_slow $late_slow $target_slow $target_fast]
  set inserted 0
  set worst 0.0
  foreach group $groups {
    lassign $group root slow fast count
    set short_slow [expr {max(0.0, $target_slow - $slow)}]
    set short_fast [expr {max(0.0, $target_fast - $fast)}]
    if {$short_slow < 5.0 && $short_fast < 5.0} continue
    lassign [delay_mix $short_slow $short_fast] counts error
    set worst [expr {max($worst, $error)}]
    foreach master $::delay_buffers number $counts {
      for {set index 0} {$index < $number} {incr index} {
        insert_delay [list $root] $master
        incr inserted
      }
    }
  }
  puts [format "rematch: %d delay buffers, largest planned miss %.1f ps" $inserted $worst]
  read_constraints
  return $inserted
}
