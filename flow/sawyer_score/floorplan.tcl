set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# srams
# stacked on the west edge and mirrored, so that their pins on the macro's west side face the lanes
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]

set row_height 0.270
set sram_height [expr {[[[$block findInst [lindex $srams 0]] getMaster] getHeight] / $dbu}]
set sram_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
set stack_height [expr {[llength $srams] * $sram_height + ([llength $srams] - 1) * $sram_gap}]
set stack_bottom [expr {$core_bottom + $row_height * round(($core_height - $stack_height) / 2 / $row_height)}]

set y $stack_bottom
foreach name $srams {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y + $sram_height + $sram_gap}]
}

# m6 bands
# one band of tracks in every three is kept free for nets of the top that cross the partition
set m6 [$tech findLayer M6]
set tracks [[$block findTrackGrid $m6] getGridY]
set half_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 2}]
set band_tracks $::env(SAWYER_M6_BAND)
set period_tracks $::env(SAWYER_M6_PERIOD)
for {set first 0} {$first + $band_tracks <= [llength $tracks]} {incr first $period_tracks} {
  set low [expr {max([lindex $tracks $first] - $half_pitch, [$die yMin])}]
  set high [expr {min([lindex $tracks [expr {$first + $band_tracks - 1}]] + $half_pitch, [$die yMax])}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
}

# pins
# every signal pin on the east edge, which faces the spine, with loads below the clock and results above it
set pin_size {0.240 0.024}
set m4_pitch 0.048
set middle [expr {0.012 + $m4_pitch * round(($die_height / 2 - 0.012) / $m4_pitch)}]
place_pin -pin_name clk -layer M4 -location [list $die_right $middle] -pin_size $pin_size -force_to_die_boundary

set control_pins [get_ports {rst_n ctl_* scan_*}]
set load_pins [get_ports {load_*}]
set result_pins [get_ports {cnt_* inl_*}]
set_io_pin_constraint -pin_names $control_pins \
  -region right:[expr {0.44 * $die_height}]-[expr {0.56 * $die_height}]
set_io_pin_constraint -pin_names $load_pins \
  -region right:[expr {0.06 * $die_height}]-[expr {0.44 * $die_height}]
set_io_pin_constraint -pin_names $result_pins \
  -region right:[expr {0.56 * $die_height}]-[expr {0.94 * $die_height}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
