# where a pin lies: a partition copy, the spine, or a port of the block
proc pin_region {name copies} {
  set parts [split $name /]
  if {[llength $parts] == 1} {
    return port
  }
  if {[lindex $parts 0] in $copies} {
    return [lindex $parts 0]
  }
  return spine
}

proc path_clock {path} {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# setup is signed off at the slow corner and hold at the fast one
proc signed_check {corner} {
  if {$corner eq "FF"} {
    return [list hold min]
  }
  return [list setup max]
}

proc worst_paths {delay count args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  return [lrange $paths 0 [expr {$count - 1}]]
}

proc ranked_rows {paths} {
  set rows {}
  set rank 0
  foreach path $paths {
    lappend rows [incr rank] $path
  }
  return $rows
}

# rows are pairs of label and path, and an empty path prints as none found; the table is a
# reStructuredText simple table, so that a run record can take it as it is
proc write_path_table {channel title rows copies} {
  set header [list Path "Slack (ps)" Clock]
  if {[llength $copies] > 0} {
    lappend header From To
  }
  lappend header Start End

  set lines [list $header]
  foreach {label path} $rows {
    if {$path eq ""} {
      set line [list $label "none found" -]
      if {[llength $copies] > 0} {
        lappend line - -
      }
      lappend lines [concat $line - -]
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set line [list $label [format %.1f [get_property $path slack]] [path_clock $path]]
    if {[llength $copies] > 0} {
      lappend line [pin_region $start $copies] [pin_region $end $copies]
    }
    lappend lines [concat $line [list "``$start``" "``$end``"]]
  }

  set widths {}
  foreach column [lindex $lines 0] {
    lappend widths 0
  }
  foreach line $lines {
    set index 0
    foreach cell $line {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]

  puts $channel $title
  puts $channel ""
  puts $channel $rule
  set count 0
  foreach line $lines {
    set cells {}
    foreach cell $line width $widths {
      lappend cells [format %-*s $width $cell]
    }
    puts $channel [string trimright [join $cells " "]]
    if {[incr count] == 1} {
      puts $channel $rule
    }
  }
  puts $channel $rule
  puts $channel ""
}
