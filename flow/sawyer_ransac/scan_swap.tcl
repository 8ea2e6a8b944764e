source [file join [file dirname [info script]] .. common scan_swap.tcl]

# clock gates that synthesis inferred come with their test enable tied low; in shift mode
# their registers must shift too, so the test enable moves to scan_en.  the gates that the RTL
# instantiates keep their own: sawyer_clock_gate's is scan_en, and the SRAM wrapper's stays low
# so that shifting never clocks an SRAM
set gates_moved 0
set gates_kept 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *.u_icg [$inst getName]] || [string match *.u_clock_gate [$inst getName]]} {
    incr gates_kept
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} {
    continue
  }
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    error "scan swap: test enable of [$inst getName] is on [$net getName], neither scan_en nor a tie"
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
      error "scan swap: [$inst getName] clocks the macro [[$load getInst] getName]"
    }
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates_moved
}
puts "scan swap: $gates_moved inferred clock gates take scan_en as test enable, $gates_kept instantiated gates keep theirs"
