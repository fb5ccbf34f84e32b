# TEST INPUT FANOUT
# Follows scan_en and test_mode through their buffers and stops the stage on any net of
# theirs that still drives more than 100 loads.
set wide_nets {}
foreach port {scan_en test_mode} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$loads > 100} {
      lappend wide_nets "[$net getName] ($port, $loads loads)"
    }
  }
}
if {[llength $wide_nets]} {
  puts "test_fanout: FAIL [join $wide_nets {, }]"
  exit 1
}
puts "test_fanout: every net of scan_en and test_mode drives at most 100 loads"
