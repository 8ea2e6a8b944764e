foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions and srams
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(PARTITION)} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
if {[llength $partitions] < 2} {
  error "[llength $partitions] instances of $::env(PARTITION)"
}
puts "partitions: [llength $partitions], srams: [llength $srams]"

# the spine is the widest gap between neighbouring partitions
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
set partitions [lsort -command {apply {{a b} {expr {[centre_x $a] < [centre_x $b] ? -1 : 1}}}} $partitions]
set spine_width 0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set gap_left [expr {[[$west getBBox] xMax] / $dbu}]
  set gap_right [expr {[[$east getBBox] xMin] / $dbu}]
  if {$gap_right - $gap_left > $spine_width} {
    set spine_width [expr {$gap_right - $gap_left}]
    set spine_x [expr {($gap_left + $gap_right) / 2}]
  }
}

# picture
# names stand in a strip below the die
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu - 1}]
set right [expr {double([$die xMax]) / $dbu + 1}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set bottom [expr {$die_bottom - 8}]
set top [expr {double([$die yMax]) / $dbu + 1}]
set resolution [expr {max($right - $left, $top - $bottom) / $::env(IMAGE_SIZE)}]

# highlight groups 2 and 3 are drawn in cyan and magenta
set partition_group 2
set sram_group 3

gui::show {
  foreach inst $partitions {
    gui::highlight_inst [$inst getName] $partition_group
  }
  foreach inst $srams {
    gui::highlight_inst [$inst getName] $sram_group
  }

  # only the layers shared with the partitions, since the spine's lower layers hide its floorplan
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible true

  set label_y [expr {$die_bottom - 4}]
  foreach inst $partitions {
    add_label -position [list [centre_x $inst] $label_y] -color white [$inst getName]
  }
  add_label -position [list $spine_x $label_y] -color white spine
  foreach inst $srams {
    set box [$inst getBBox]
    add_label -position [list [centre_x $inst] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white SRAM
  }

  save_image -resolution $resolution -area [list $left $bottom $right $top] $::env(IMAGE_FILE)
} false
