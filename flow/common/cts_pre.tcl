# srams leave the clock net while the tree is built and join the register tree afterwards
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "clock tree: [dict size $::sram_clock_nets] srams held off the tree"
