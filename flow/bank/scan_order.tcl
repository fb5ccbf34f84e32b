# SCAN ORDER BY CLOCK LEAF
# The chains are stitched by location before the tree exists, so neighbours in a chain
# often hang on different branches, and at FF the shift step between them misses hold by
# the skew plus the derate of both branches. Flops on one leaf net share their whole clock
# path. Each chain is stitched again here with the flops of each leaf net in a row, the
# leaves in the snake order of their centres, so that only the steps between leaves
# keep a hold risk. The chain keeps its flops and its ports.

# Scan inputs and the scan_out port behind a net, through buffers that repair put in.
# Each entry is the pin on the net itself that leads there, then the SI or port found.
proc scan_loads {net chain} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $inst]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      foreach entry [scan_loads [[$inst findITerm Y] getNet] $chain] {
        lappend found [list $iterm [lindex $entry 1]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend found [list $bterm port]
    }
  }
  return $found
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set loads [scan_loads $net $chain]
    if {[llength $loads] != 1} {
      error "scan: net [$net getName] of chain $chain leads to [llength $loads] scan inputs or ports"
    }
    lassign [lindex $loads 0] pin next
    if {$next eq "port"} {
      return [list $flops $pin]
    }
    lappend flops $next
    if {[llength $flops] > 100000} {
      error "scan: chain $chain does not end"
    }
    set net [[$next findITerm QN] getNet]
  }
}

proc snake_key {x y} {
  set row [expr {$y / [dbu 2.7]}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc order_by_leaf {chain} {
  set block [ord::get_db_block]
  lassign [chain_flops $chain] flops exit

  set leaves {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $flop
  }

  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    set sorted {}
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend sorted [list {*}[snake_key $x $y] $flop]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $sorted]]
    set count [llength $members]
    lappend keyed [list {*}[snake_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $sorted]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach group $keyed {
    foreach entry [lindex $group 2] {
      set flop [lindex $entry 2]
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
  }
  $exit disconnect
  $exit connect $net

  if {[llength [lindex [chain_flops $chain] 0]] != [llength $flops]} {
    error "scan: chain $chain lost flops in the new order"
  }
  puts "scan: chain $chain of [llength $flops] flops ordered over [dict size $leaves] clock leaves"
}

# Buffers that only fed a scan input of the old order
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  puts "scan: $removed buffers left without loads removed"
}
