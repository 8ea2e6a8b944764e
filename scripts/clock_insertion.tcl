set corner $::env(FLAT_CORNER)
set script_dir [file dirname [info script]]
source $script_dir/flat_design.tcl
source $script_dir/path_table.tcl

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock insertion at $corner, from the clock ports to the sinks of the routed tree, with every"
puts $report "partition copy in full (ps).  Crossings are timed with the sign-off derates, insertion without."
puts $report ""

# crossings between the two clocks
puts $report [format "%-13s %-6s %9s" crossing check slack]
foreach {from to} {clk aclk aclk clk} {
  foreach {check delay} {setup max hold min} {
    set paths [worst_paths $delay 1 -from [get_clocks $from] -to [get_clocks $to]]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    puts $report [format "%-13s %-6s %9s" "$from to $to" $check $slack]
  }
}
puts $report ""

# insertion at every register and SRAM; a clock gate drives a clock and is no sink
unset_timing_derate
set memories [get_cells -hierarchical * -filter "is_memory == 1"]
set memory_pins {}
foreach memory $memories {
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin is_clock]} {
      lappend memory_pins $pin
    }
  }
}
if {[llength $memory_pins] == 0} {
  error "clock insertion: no SRAM clock pin"
}
set memory_names [lmap pin $memory_pins {get_full_name $pin}]

puts $report [format "%-5s %-9s %7s %9s %9s %9s" clock sinks count earliest mean latest]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $memory_names} {
      continue
    }
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {1 in [lmap output $outputs {get_property $output is_clock}]} {
      continue
    }
    lappend registers [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  if {[llength $registers] == 0} {
    error "clock insertion: no register on $clock"
  }
  set sram_arrivals {}
  foreach pin $memory_pins {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend sram_arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }

  foreach {kind arrivals} [list registers $registers SRAMs $sram_arrivals] {
    if {[llength $arrivals] == 0} {
      continue
    }
    set early [lmap arrival $arrivals {lindex $arrival 0}]
    set late [lmap arrival $arrivals {lindex $arrival 1}]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $arrivals])}]
    puts $report [format "%-5s %-9s %7d %9.1f %9.1f %9.1f" $clock $kind [llength $arrivals] \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }
}
close $report
puts [read [open $::env(CLOCK_REPORT)]]
