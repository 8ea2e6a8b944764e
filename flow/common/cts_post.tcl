set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# each sram joins the leaf net of the nearest register that hangs on the same clock net
dict for {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set gate [string match ICG* [[$inst getMaster] getName]]
  set pin [$inst findITerm [expr {$gate ? "CLK" : "clk"}]]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best_distance 1e30
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set leaf [[$flop findITerm CLK] getNet]
    if {[tree_root $leaf] eq $net_name} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "clock tree: no register on $net_name near $name"
  }
  $pin connect $nearest
  puts [format "clock tree: %s joins %s, %.1f um from its register" $name [$nearest getName] [expr {$best_distance / $dbu}]]

  # the sram's clock pin is 25 fF: a gate that drives it alone becomes the strongest gate, else the leaf buffer
  # becomes the strongest of the tree's buffers
  if {$gate} {
    $inst swapMaster [[ord::get_db] findMaster $::env(SAWYER_SRAM_GATE_CELL)]
    continue
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    }
  }
}

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(SAWYER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a partition output drives its wire alone up to the first repeater in the spine; a detour of the router there
# broke the slew limit, so the top bounds every wire before a repeater
if {[info exists ::env(SAWYER_MAX_WIRE_LENGTH)]} {
  repair_design -max_wire_length $::env(SAWYER_MAX_WIRE_LENGTH)
}
repair_timing_helper
detailed_placement
check_placement -verbose
