# Run twice: PORTS_MODE=top lists the ports that run straight into one bank pin, and
# PORTS_MODE=bank checks that each of those pins meets a buffer first inside the bank.
set mode $::env(PORTS_MODE)
set database $::env(PORTS_DB)
set list_file $::env(PORTS_LIST)

proc fail {message} {
  puts "PORT BUFFERS FAIL $message"
  exit 1
}

if {![file exists $database]} {
  fail "$database is missing"
}
read_db $database
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# TOP
# A port whose net reaches a bank must reach exactly one bank pin and nothing else.
if {$mode eq "top"} {
  set output [open $list_file w]
  set straight 0
  set own 0
  set tapped 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set bank_pins {}
    set others 0
    set taps 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend bank_pins $iterm
      } elseif {[string match "*_bank_tap*" [$inst getName]] && [is_buffer $inst] && [$iterm isInputSignal]} {
        incr taps
      } else {
        incr others
      }
    }
    if {![llength $bank_pins]} {
      incr own
      continue
    }
    # An output that a bank drives may also feed one buffer of the top's own loads.
    if {$taps == 1 && [$bterm getIoType] eq "OUTPUT" && [[lindex $bank_pins 0] isOutputSignal]} {
      incr tapped
    } elseif {$taps} {
      incr others $taps
    }
    if {[llength $bank_pins] != 1 || $others || [llength [$net getBTerms]] != 1} {
      fail "[$bterm getName] reaches [llength $bank_pins] bank pins, $others cells and [llength [$net getBTerms]] ports"
    }
    set iterm [lindex $bank_pins 0]
    puts $output "[$bterm getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$bterm getIoType]"
    incr straight
  }
  close $output
  if {!$straight} {
    fail "no port runs straight into a bank"
  }
  puts "port_buffers: $straight ports run straight into one bank pin each ($tapped of them outputs with a buffer for the top's own loads), $own ports meet the top's own cells"
  puts "PORT BUFFERS PASS"
  exit 0
}

# BANK
# Each listed pin's net inside the bank: an input meets exactly one cell, a buffer; an
# output is driven by a buffer.
if {$mode ne "bank"} {
  fail "unknown mode $mode"
}
if {![file exists $list_file]} {
  fail "$list_file is missing"
}
set file [open $list_file]
set lines [split [string trim [read $file]] "\n"]
close $file
if {![llength $lines]} {
  fail "$list_file lists no port"
}
set checked [dict create]
set missed 0
foreach line $lines {
  if {[llength $line] != 4} {
    fail "cannot read line '$line' of $list_file"
  }
  lassign $line port bank pin direction
  if {[dict exists $checked $pin]} continue
  dict set checked $pin 1
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "the bank has no connected port $pin"
  }
  set loads {}
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$direction eq "INPUT"} {
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
      puts "port_buffers: input $pin meets [llength $loads] cells: [join [lmap inst $loads { [$inst getMaster] getName }] {, }]"
      incr missed
    }
  } elseif {$driver eq "" || ![is_buffer $driver]} {
    puts "port_buffers: output $pin is driven by [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]"
    incr missed
  }
}
puts "port_buffers: [dict size $checked] bank pins checked, $missed without a buffer first"
if {$missed} {
  fail "$missed bank pins meet logic first"
}
puts "PORT BUFFERS PASS"
