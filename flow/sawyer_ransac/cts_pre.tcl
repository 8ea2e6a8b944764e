# srams leave the clock net while the tree is built and join the register tree afterwards; the partitions stay on
# the tree, which balances them by the clock latency of their timing views.  an sram behind its own clock gate
# stays on the gate, and the gate's clock pin leaves the net in its place
proc hold_sram_clock {inst} {
  set pin [$inst findITerm clk]
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set inst [$iterm getInst]
      set pin [$inst findITerm CLK]
    }
  }
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(SAWYER_PARTITION)} {
    continue
  }
  hold_sram_clock $inst
}
puts "clock tree: [dict size $::sram_clock_nets] srams held off the tree"
