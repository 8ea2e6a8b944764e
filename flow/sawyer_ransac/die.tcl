set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition outline from its abstract
set partition [$db findMaster $::env(SAWYER_PARTITION)]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# spine area: cells with every flop as its scan flop, and the srams
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(SAWYER_PARTITION)} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# one row of five regions; the spine is as tall as the partitions, and its width is frozen with the outline
set grid 0.192
set channel $::env(SAWYER_CHANNEL)
set edge $::env(SAWYER_EDGE)
set margin_y [expr {$grid * ceil($::env(SAWYER_MARGIN_Y) / $grid)}]
set spine_width $::env(SAWYER_SPINE_WIDTH)
set spine_utilization [expr {100.0 * ($cell_area + $sram_area) / $spine_width / $partition_height}]
if {$spine_utilization > $::env(SAWYER_UTILIZATION_LIMIT)} {
  error [format "die sizing: the spine needs %.1f%% of its frozen %.3f um, above %s%%" \
    $spine_utilization $spine_width $::env(SAWYER_UTILIZATION_LIMIT)]
}
set die_width [expr {2 * $edge + 4 * $partition_width + 4 * $channel + $spine_width}]
set die_width [expr {$grid * ceil($die_width / $grid)}]
set die_height [expr {2 * $margin_y + $partition_height}]
set die_height [expr {$grid * ceil($die_height / $grid)}]

set core_margin 1.08
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "die sizing: spine cells %.1f um2, srams %.1f um2, spine %.3f um wide at %.1f%%" \
  $cell_area $sram_area $spine_width $spine_utilization]
puts [format "die sizing: partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]
