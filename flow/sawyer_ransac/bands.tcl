# reserved m6 bands over the partitions, in die coordinates: the gaps in their abstract's m6 obstructions
proc reserved_bands {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::env(SAWYER_PARTITION)]
  set covered {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend covered [list [$box yMin] [$box yMax]]
    }
  }
  set gaps {}
  set reach 0
  foreach interval [lsort -integer -index 0 $covered] {
    lassign $interval low high
    if {$low > $reach} {
      lappend gaps [list $reach $low]
    }
    set reach [expr {max($reach, $high)}]
  }
  if {$reach < [$master getHeight]} {
    lappend gaps [list $reach [$master getHeight]]
  }

  # every copy stands at the same height, so the first one places the bands
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      set bottom [[$inst getBBox] yMin]
      break
    }
  }
  return [lmap gap $gaps {
    list [expr {([lindex $gap 0] + $bottom) / $dbu}] [expr {([lindex $gap 1] + $bottom) / $dbu}]
  }]
}
