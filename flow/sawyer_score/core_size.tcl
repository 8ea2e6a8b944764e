set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell area, every flop counted as the scan flop that replaces it after the floorplan
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core height fixed by the floorplan row, width from the utilization
set row_count [expr {int(round($::env(SAWYER_CORE_HEIGHT) / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set utilization [expr {$::env(SAWYER_UTILIZATION) / 100.0}]

# taps, about one for every 50 um of row and one more for the row's ends, as tapcell lays them on this outline
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_width [expr {($cell_area / $utilization) / $core_height}]
set tap_count [expr {$row_count * (1 + ceil($core_width / 50.0))}]
set core_width [expr {(($cell_area + $tap_count * $tap_area) / $utilization) / $core_height}]
set site_count [expr {int(ceil($core_width / $site_width))}]

# the width is frozen with the outline, and the floorplan stops where the netlist would fill it past the limit
if {[info exists ::env(SAWYER_CORE_SITES)]} {
  puts [format "core sizing: %d sites at %s%%, frozen at %d" $site_count $::env(SAWYER_UTILIZATION) $::env(SAWYER_CORE_SITES)]
  set site_count $::env(SAWYER_CORE_SITES)
  set frozen_utilization [expr {100.0 * ($cell_area + $tap_count * $tap_area) / ($site_count * $site_width * $core_height)}]
  if {$frozen_utilization > $::env(SAWYER_UTILIZATION_LIMIT)} {
    error [format "core sizing: %.1f%% in the frozen core, over the limit of %s%%" $frozen_utilization \
      $::env(SAWYER_UTILIZATION_LIMIT)]
  }
  puts [format "core sizing: %.1f%% in the frozen core" $frozen_utilization]
}
set core_width [expr {$site_count * $site_width}]

set margin $::env(SAWYER_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "core sizing: cell area %.1f um2 with %d scan flops, %d taps of %.4f um2, %d rows x %d sites" \
  $cell_area $flop_count [expr {int($tap_count)}] $tap_area $row_count $site_count]
puts "core sizing: core $::env(CORE_AREA), die $::env(DIE_AREA)"
