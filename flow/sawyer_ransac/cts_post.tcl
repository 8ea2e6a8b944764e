# the top's three srams join the leaf whose buffer lies nearest their clock pin.  joined to the leaf of the
# nearest register instead, the refit's bank 1 hung its 25 fF at the far end of a leaf whose buffer stood
# 30 um away, and four registers there reached 69 ps of clock slew at TT
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc leaf_root {net} {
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

# leaf nets: those that reach a scan register
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
  }
}

dict for {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set gate [string match ICG* [[$inst getMaster] getName]]
  set pin [$inst findITerm [expr {$gate ? "CLK" : "clk"}]]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best_distance 1e30
  foreach leaf_name [dict keys $leaves] {
    set leaf [$block findNet $leaf_name]
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance < $best_distance && [leaf_root $leaf] eq $net_name} {
        set nearest $leaf
        set best_distance $distance
        set buffer [$iterm getInst]
      }
    }
  }
  if {$nearest eq ""} {
    error "clock tree: no leaf buffer on $net_name near $name"
  }
  $pin connect $nearest
  # a gate that drives the sram's 25 fF alone becomes the strongest gate, else the leaf buffer the strongest buffer
  if {$gate} {
    $inst swapMaster [[ord::get_db] findMaster $::env(SAWYER_SRAM_GATE_CELL)]
  } else {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  }
  puts [format "clock tree: %s joins %s, %.1f um from its buffer" $name [$nearest getName] [expr {$best_distance / $dbu}]]
}

# each copy's registers to the spine's mean clock arrival: the tree balances a copy's clock pin by the latest
# register of its view, so the copies' registers came about 45 ps ahead of the spine's at SS in the first 909 ps
# builds, which the flat timing's mean and every path from the spine or a port into a copy paid for.  Buffers go
# before each clock pin while another brings the copy's mean, the pin's arrival and the mean latency behind it,
# nearer the spine's at the slow corner, judged by the delay that the last buffer added (40 ps before the first),
# and at most eight a copy
set ::clock_tree_built 1
read_sdc $::env(SAWYER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "clock tree: no arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

set latency_file [open $::env(SAWYER_PARTITION_LATENCY)]
set inner [string trim [read $latency_file]]
close $latency_file
set spine_mean [mean_clock_arrival clk slow]
set clock_buffer [[ord::get_db] findMaster $::env(SAWYER_PARTITION_CLOCK_BUFFER)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SAWYER_PARTITION)} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set before [pin_arrival $pin slow]
  set added 0
  set step 40.0
  while {$spine_mean - ([pin_arrival $pin slow] + $inner) > $step / 2 && $added < 8} {
    set was [pin_arrival $pin slow]
    set box [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(SAWYER_PARTITION_CLOCK_BUFFER) -load_pins [list $pin] -location [list $x $y] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    incr added
    estimate_parasitics -placement
    set step [expr {[pin_arrival $pin slow] - $was}]
  }
  set after [pin_arrival $pin slow]
  puts [format "clock tree: %s, %d buffers before clk, pin %.1f to %.1f ps, registers %.1f ps against the spine's %.1f ps" \
    $name $added $before $after [expr {$after + $inner}] $spine_mean]
}

# the rest of the step is the one that both levels share, with no sram left to join
set ::sram_clock_nets {}
source $::env(SAWYER_COMMON_POST_CTS_TCL)
