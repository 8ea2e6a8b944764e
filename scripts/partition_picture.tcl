foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lane registers
# synthesis flattens the partition, so only registers keep the lane's scope in their
# names (u_lane0.* and g_lane1.u_lane1.*); the lanes' logic is found from the registers it feeds
set lane_pattern {^(?:g_lane[0-9]+\.)?u_lane([0-9]+)\.}
set sequential {^(DFF|SDF|ICG|DHL|DLL|ASYNC)}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set lane($name) none
  } elseif {[regexp $sequential [$master getName]]} {
    set lane($name) [expr {[regexp $lane_pattern $name -> index] ? $index : "none"}]
  } else {
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lappend loads [[$sink getInst] getName]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend loads ""
      }
    }
    if {[llength $loads] > 0} {
      set fanout($name) $loads
    }
  }
}
set lane() none

# lane logic
# a cell belongs to a lane when every register it feeds through logic is in that lane
foreach start [array names fanout] {
  set stack [list $start]
  while {[llength $stack] > 0} {
    set name [lindex $stack end]
    if {[info exists lane($name)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set pending {}
    set found {}
    foreach load $fanout($name) {
      if {[info exists lane($load)]} {
        lappend found $lane($load)
      } elseif {[info exists fanout($load)]} {
        lappend pending $load
      } else {
        lappend found none
      }
    }
    if {[llength $pending] > 0} {
      if {[info exists expanded($name)]} {
        error "combinational loop through $name"
      }
      set expanded($name) 1
      lappend stack {*}$pending
      continue
    }
    set found [lsort -unique $found]
    set lane($name) [expr {[llength $found] == 1 ? $found : "none"}]
    set stack [lrange $stack 0 end-1]
  }
}

array unset lane {}
foreach name [array names lane] {
  lappend members($lane($name)) $name
}
foreach index [lsort [array names members]] {
  puts "lane $index: [llength $members($index)] cells"
}

# highlight groups 0, 3 and 2 are drawn in green, magenta and cyan
set lane_groups {0 0 1 3}
set sram_group 2
set legend [list "lane 0" "#00ff00" "lane 1" "#ff00ff" "M6 band" "#5a82ff"]
foreach index [array names members] {
  if {$index ne "none" && ![dict exists $lane_groups $index]} {
    error "lane $index has no colour"
  }
}
foreach index [dict keys $lane_groups] {
  if {![info exists members($index)]} {
    error "no cells found in lane $index"
  }
}

# m6 bands
set m6 [[ord::get_db_tech] findLayer M6]
set bands 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    incr bands
  }
}
puts "M6 bands: $bands"
if {$bands == 0} {
  error "no routing blockage on M6"
}

# picture
# the legend stands in a strip above the die
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu - 1}]
set right [expr {double([$die xMax]) / $dbu + 1}]
set bottom [expr {double([$die yMin]) / $dbu - 1}]
set die_top [expr {double([$die yMax]) / $dbu}]
set top [expr {$die_top + 6}]
set resolution [expr {max($right - $left, $top - $bottom) / $::env(IMAGE_SIZE)}]

gui::show {
  foreach {index group} $lane_groups {
    foreach name $members($index) {
      gui::highlight_inst $name $group
    }
  }
  foreach sram $srams {
    gui::highlight_inst [$sram getName] $sram_group
  }

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M6" color [lindex $legend end]

  foreach sram $srams {
    set box [$sram getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -color white SRAM
  }
  set x [expr {$left + 1}]
  set step [expr {($right - $left) / 3}]
  foreach {text colour} $legend {
    add_label -position [list $x [expr {$die_top + 3}]] -anchor "left center" -color $colour $text
    set x [expr {$x + $step}]
  }

  save_image -resolution $resolution -area [list $left $bottom $right $top] $::env(IMAGE_FILE)
} false
