# every SRAM is clocked by its own clock gate, whose test enable is held low by a tie cell, so that
# shifting the chains never clocks or writes an SRAM (Integration notes, Scan)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set expected $::env(CHECK_SRAMS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set srams 0
set faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CHECK_SRAM_MASTER)} {
    continue
  }
  incr srams
  set name [$inst getName]

  # through clock buffers back to the gate
  set net [[$inst findITerm clk] getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![string match ICGx* [[[$driver getInst] getMaster] getName]]} {
    puts "FAULT $name: its clock comes from no clock gate"
    incr faults
    continue
  }
  set gate [$driver getInst]

  set test_net [[$gate findITerm SE] getNet]
  if {$test_net eq "NULL"} {
    puts "FAULT $name: the test enable of [$gate getName] is unconnected"
    incr faults
    continue
  }
  set tie [driver_of $test_net]
  if {[llength [$test_net getBTerms]] > 0 || $tie eq "NULL" \
      || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    set source [expr {$tie eq "NULL" ? "a port" : [[$tie getInst] getName]}]
    puts "FAULT $name: the test enable of [$gate getName] is [$test_net getName], driven by $source"
    incr faults
    continue
  }
  puts "ok $name: [$gate getName] ([[$gate getMaster] getName]), test enable tied low by [[$tie getInst] getName]"
}

if {$srams != $expected} {
  puts "FAULT found $srams SRAMs, expected $expected"
  incr faults
}
if {$faults > 0} {
  puts "sram gates: $faults faults"
  exit 1
}
puts "sram gates: all $srams test enables tied low"
