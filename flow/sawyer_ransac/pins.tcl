source [file join [file dirname [info script]] bands.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set middle [expr {[$die yMax] / $dbu / 2}]

# m6 tracks inside the reserved bands, nearest the middle first; every second one, so that the streams leave tracks for other nets
set tracks [lmap y [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY] {expr {$y / $dbu}}]
set band_tracks {}
foreach band [reserved_bands] {
  lassign $band low high
  set index 0
  foreach y $tracks {
    if {$y - 0.016 >= $low && $y + 0.016 <= $high} {
      if {$index % 2 == 0} {
        lappend band_tracks [list [expr {abs($y - $middle)}] $y]
      }
      incr index
    }
  }
}
set band_tracks [lmap track [lsort -real -index 0 $band_tracks] {lindex $track 1}]

# match stream on the west edge and pose stream on the east edge, straight into the bands over the partitions
set pin_length 0.512
foreach {edge ports} [list 0 {match_*} $die_width {pose_*}] {
  set names [lsort -dictionary [lmap port [get_ports $ports] {get_name $port}]]
  set chosen [lsort -real [lrange $band_tracks 0 [expr {[llength $names] - 1}]]]
  if {[llength $chosen] < [llength $names]} {
    error "pins: [llength $names] ports of $ports, [llength $chosen] band tracks"
  }
  foreach name $names y $chosen {
    place_pin -pin_name $name -layer M6 -location [list $edge $y] -pin_size [list $pin_length 0.032] \
      -force_to_die_boundary
  }
  puts [format "pins: %d ports of %s on M6 from %.3f to %.3f um" [llength $names] $ports [lindex $chosen 0] [lindex $chosen end]]
}

# the spine's chain ports spread evenly over its north edge, because nothing connects to them before the stitch
set spine_scan {}
dict for {clock chains} $::env(SAWYER_SCAN_CHAINS) {
  foreach chain $chains {
    lappend spine_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set die_top [expr {[$die yMax] / $dbu}]
set step [expr {($::env(SAWYER_SPINE_RIGHT) - $::env(SAWYER_SPINE_LEFT)) / [llength $spine_scan]}]
set x [expr {$::env(SAWYER_SPINE_LEFT) + $step / 2}]
foreach name $spine_scan {
  place_pin -pin_name $name -layer M5 -location [list [expr {0.048 * round($x / 0.048)}] $die_top] \
    -pin_size {0.024 0.084} -force_to_die_boundary
  set x [expr {$x + $step}]
}
puts [format "pins: %d spine scan ports on M5, %.3f um apart" [llength $spine_scan] $step]

# control ports on the spine's north edge
set north {}
foreach port [get_ports {axi_* clk aclk rst_n aresetn scan_*}] {
  if {[get_name $port] ni $spine_scan} {
    lappend north $port
  }
}
set_io_pin_constraint -pin_names $north -region top:$::env(SAWYER_SPINE_LEFT)-$::env(SAWYER_SPINE_RIGHT)
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
