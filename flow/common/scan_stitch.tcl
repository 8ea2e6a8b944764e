set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# first placement, from which the chains are ordered
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

foreach clock [dict keys $flops] {
  if {![dict exists $::env(SAWYER_SCAN_CHAINS) $clock]} {
    error "scan stitch: [llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chain"
  }
}

# the longest chain sets the shift time, so at the top none may outgrow the partition's longest
dict for {clock chains} $::env(SAWYER_SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no scan flops on clock $clock"
  }
  set total [llength [dict get $flops $clock]]
  set longest [expr {($total + [llength $chains] - 1) / [llength $chains]}]
  if {[info exists ::env(SAWYER_SCAN_MAX_LENGTH)] && $longest > $::env(SAWYER_SCAN_MAX_LENGTH)} {
    set needed [expr {($total + $::env(SAWYER_SCAN_MAX_LENGTH) - 1) / $::env(SAWYER_SCAN_MAX_LENGTH)}]
    error "scan stitch: $total scan flops on $clock in [llength $chains] chains make chains of $longest flops,\
      over the limit of $::env(SAWYER_SCAN_MAX_LENGTH); $clock needs at least $needed chains"
  }
  puts "scan stitch: $total scan flops on $clock, chains of up to $longest flops"
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set bin_height 2.7
dict for {clock chains} $::env(SAWYER_SCAN_CHAINS) {
  # chains of one clock take stripes of equal count, bottom to top
  set members [lsort -real -index 2 [dict get $flops $clock]]
  set chain_count [llength $chains]
  set total [llength $members]
  set index 0
  foreach chain $chains {
    set first [expr {($index * $total) / $chain_count}]
    set last [expr {(($index + 1) * $total) / $chain_count - 1}]

    # serpentine through bins of ten rows, starting at the east edge
    set keyed {}
    foreach member [lrange $members $first $last] {
      lassign $member name x y
      set bin [expr {int($y / $bin_height)}]
      lappend keyed [list $bin [expr {$bin % 2 ? $x : -$x}] $name]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

    # a synchronizer's first stage never ends a chain
    if {[string match *sync*stage1* [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $order {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$name"]
        $output connect $previous
      }
    }

    # the port, tied low in the netlist, now takes the last flop through a buffer
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
      }
      $iterm disconnect
      set still_used 0
      foreach pin [$tie getITerms] {
        if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
          incr still_used
        }
      }
      if {!$still_used} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[$block findInst [lindex $order end]] getLocation]
    $buffer setPlacementStatus PLACED

    puts "scan stitch: chain $chain on $clock, [llength $order] flops"
    incr index
  }
}
