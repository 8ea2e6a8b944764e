set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# positions on a 0.192 um grid, common to the m4 and m6 tracks, so that the partitions' pins and bands lie on the top's tracks
proc on_grid {value} {
  return [expr {0.192 * round($value / 0.192)}]
}

# partitions and srams
set partitions {}
set sample_srams {}
set refit_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $::env(SAWYER_PARTITION)} {
    lappend partitions [$inst getName]
  } elseif {[string match $::env(SAWYER_SAMPLE_MEMORY).* [$inst getName]]} {
    lappend sample_srams [$inst getName]
  } elseif {[string match $::env(SAWYER_REFIT_MEMORY).* [$inst getName]]} {
    lappend refit_srams [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set refit_srams [lsort -dictionary $refit_srams]
if {[llength $partitions] != 4 || [llength $sample_srams] != 1 || [llength $refit_srams] != 2} {
  error "floorplan: found partitions {$partitions}, sample memory {$sample_srams}, refit memories {$refit_srams}"
}

set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {[$partition_master getWidth] / $dbu}]
set partition_height [expr {[$partition_master getHeight] / $dbu}]
set channel $::env(SAWYER_CHANNEL)
set spine_width $::env(SAWYER_SPINE_WIDTH)
set bottom [on_grid $::env(SAWYER_MARGIN_Y)]

# one row, west to east: two partitions, the spine, two mirrored partitions, every pin edge facing the spine
set pitch [expr {$partition_width + $channel}]
set spine_left [expr {$::env(SAWYER_EDGE) + 2 * $pitch}]
set spine_right [expr {$spine_left + $spine_width}]
set columns [list $::env(SAWYER_EDGE) [expr {$::env(SAWYER_EDGE) + $pitch}] \
  [expr {$spine_right + $channel}] [expr {$spine_right + $channel + $pitch}]]
foreach name $partitions x $columns orientation {R0 R0 MY MY} {
  place_macro -macro_name $name -location [list [on_grid $x] $bottom] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
set ::env(SAWYER_SPINE_LEFT) $spine_left
set ::env(SAWYER_SPINE_RIGHT) $spine_right

# sample memory in the spine's north-west, pins east toward the solver
set strip $::env(SAWYER_PORT_STRIP)
set sram_master [[$block findInst [lindex $sample_srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / $dbu}]
set sram_height [expr {[$sram_master getHeight] / $dbu}]
set top [expr {$bottom + $partition_height}]
place_macro -macro_name [lindex $sample_srams 0] \
  -location [list [on_grid [expr {$spine_left + $strip}]] [on_grid [expr {$top - $sram_height}]]] -orientation MY
[$block findInst [lindex $sample_srams 0]] setPlacementStatus FIRM

# refit buffer stacked on the spine's east side, pins west toward the refit unit
set column [on_grid [expr {$spine_right - $strip - $sram_width}]]
set gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
set y $bottom
foreach name $refit_srams {
  place_macro -macro_name $name -location [list $column [on_grid $y]] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y + $sram_height + $gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: %-32s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

source [file join [file dirname [info script]] pins.tcl]
