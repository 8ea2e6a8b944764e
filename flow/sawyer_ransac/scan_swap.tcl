source [file join [file dirname [info script]] .. common scan_swap.tcl]

# clock gates that synthesis inferred come with their test enable tied low; in shift mode
# their registers must shift too, so the test enable moves to scan_en
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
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
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates_moved
}
puts "scan swap: $gates_moved inferred clock gates take scan_en as test enable"
