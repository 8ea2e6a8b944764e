proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    error "$name: no file $::env($name)"
  }
  return $::env($name)
}

# activity names use dots for the hierarchy and carry no escapes
proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

proc activity_of {object} {
  set name [activity_name $object]
  if {![info exists ::so::activity($name)]} {
    return {}
  }
  return $::so::activity($name)
}

proc input_pin {inst name} {
  set pin [$inst find_pin $name]
  if {$pin eq "NULL"} {
    error "[get_full_name $inst] has no pin $name"
  }
  return $pin
}

# nearest clock gate and root of the clock net, walking back through buffers, inverters and gates
proc clock_source {net} {
  if {$net eq "NULL"} {
    return {{} undriven}
  }
  set key [get_full_name $net]
  if {[info exists ::source($key)]} {
    return $::source($key)
  }
  set ::source($key) {{} loop}
  set result {{} undriven}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver]} {
      continue
    }
    if {[$pin is_top_level_port]} {
      set result [list {} port:[get_full_name $pin]]
      break
    }
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    set library_cell [$inst liberty_cell]
    if {[string match ICG* $cell]} {
      set ::clock_cell([get_full_name $inst]) gate
      set upstream [clock_source [[input_pin $inst CLK] net]]
      set result [list [get_full_name $inst] [lindex $upstream 1]]
    } elseif {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
      set ::clock_cell([get_full_name $inst]) tree
      set input [get_pins -of_objects $inst -filter "direction == input"]
      set result [clock_source [[lindex $input 0] net]]
    } else {
      set result [list {} logic:$cell]
    }
    break
  }
  $pins finish
  set ::source($key) $result
  return $result
}

proc write_table {path header rows} {
  set file [open $path w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

if {[catch {
  set raw $::env(POWER_RAW)
  file mkdir $raw

  # design and parasitics
  suppress_message STA 1212
  if {![info exists ::env(POWER_LIBS)] || [llength $::env(POWER_LIBS)] == 0} {
    error "POWER_LIBS is empty"
  }
  foreach library $::env(POWER_LIBS) {
    if {![file isfile $library]} {
      error "no library $library"
    }
    read_liberty $library
  }
  read_db [input_file POWER_DB]

  set spef [input_file POWER_SPEF]
  set divider /
  set header [open $spef]
  for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # port loads and the activity of every pin
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source [input_file POWER_SDC]
  namespace eval ::so {}
  source [input_file POWER_ACTIVITY]
  if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    error "$::env(POWER_ACTIVITY) sets no activity"
  }

  # master types from the database, for fill, taps and decaps
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set master_type([$master getName]) [$master getType]
    }
  }

  set scene [sta::cmd_scene]
  set instances [sta::network_leaf_instances]
  if {[llength $instances] == 0} {
    error "the database holds no instances"
  }

  # power and output loads of each instance, and the clock pins
  set sinks {}
  foreach inst $instances {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set library_cell [$inst liberty_cell]
    set type [expr {[info exists master_type($cell)] ? $master_type($cell) : "NONE"}]
    set wire_load 0.0
    set total_load 0.0
    set kind logic
    if {$library_cell eq "NULL" || [string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type]
        || [string match ENDCAP* $type] || [string match CORE_ANTENNA* $type]} {
      set kind physical
    } elseif {[get_property $library_cell is_memory]} {
      set kind memory
    } elseif {$type eq "BLOCK"} {
      set kind partition
    } elseif {[string match ICG* $cell]} {
      set kind gate
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd]} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set net [$pin net]
        if {$net eq "NULL"} {
          continue
        }
        set density [lindex [get_property $pin activity] 0]
        set wire [$net wire_capacitance $scene max]
        set load [$net capacitance $scene max]
        set wire_load [expr {$wire_load + $density * $wire}]
        set total_load [expr {$total_load + $density * $load}]
      } elseif {$direction eq "input" && $kind ne "physical"} {
        if {[get_property $pin is_register_clock] && $kind eq "logic"} {
          set kind register
          lappend sinks $pin
        } elseif {[get_property $pin is_clock] && $kind in {memory partition}} {
          lappend sinks $pin
        }
      }
    }
    if {$library_cell ne "NULL"} {
      set power [sta::instance_power $inst $scene]
    } else {
      set power {0.0 0.0 0.0 0.0}
    }
    set vt none
    regexp {_(R|L|SL)$} $cell -> vt
    set row($name) [list [string map {\\ {}} $name] $cell $kind $vt {*}[lrange $power 0 2] $wire_load $total_load]
  }

  # clock network behind every register, memory and partition clock pin
  set register_rows {}
  set sink_rows {}
  foreach pin $sinks {
    lassign [clock_source [$pin net]] gate root
    set inst [$pin instance]
    set activity [activity_of $pin]
    if {[llength $activity] != 2} {
      set activity {NA NA}
    }
    set line [list [string map {\\ {}} [get_full_name $inst]] [get_property $pin lib_pin_name] {*}$activity \
                [string map {\\ {}} $gate] $root]
    lappend sink_rows $line
  }

  # clock buffers and inverters move from logic to the clock tree
  foreach name [array names clock_cell] {
    if {$clock_cell($name) eq "tree" && [lindex $row($name) 2] eq "logic"} {
      lset row($name) 2 tree
    }
  }
  set cell_rows {}
  foreach inst $instances {
    lappend cell_rows $row([get_full_name $inst])
  }
  write_table $raw/cells.tsv {instance cell group vt internal_w switching_w leakage_w wire_load total_load} $cell_rows
  write_table $raw/clock_pins.tsv {instance pin toggle_rate duty gate root} $sink_rows

  # clock gates and their enables
  set gate_rows {}
  foreach inst $instances {
    if {[lindex $row([get_full_name $inst]) 2] ne "gate"} {
      continue
    }
    set enable [activity_of [input_pin $inst ENA]]
    set clock [activity_of [input_pin $inst CLK]]
    if {[llength $enable] != 2 || [llength $clock] != 2} {
      error "no activity for the pins of clock gate [get_full_name $inst]"
    }
    lappend gate_rows [list [string map {\\ {}} [get_full_name $inst]] {*}$enable {*}$clock]
  }
  write_table $raw/gates.tsv {instance enable_toggle_rate enable_duty clock_toggle_rate clock_duty} $gate_rows

  # memory enables
  set memory_rows {}
  foreach inst $instances {
    if {[lindex $row([get_full_name $inst]) 2] ne "memory"} {
      continue
    }
    set enable [activity_of [input_pin $inst ce_in]]
    set clock [activity_of [input_pin $inst clk]]
    if {[llength $enable] != 2 || [llength $clock] != 2} {
      error "no activity for ce_in or clk of [get_full_name $inst]"
    }
    lappend memory_rows [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$enable {*}$clock]
  }
  write_table $raw/memories.tsv {instance cell enable_toggle_rate enable_duty clock_toggle_rate clock_duty} $memory_rows

  # input ports, the clock roots among them
  set port_rows {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set activity [activity_of $port]
    if {[llength $activity] == 2} {
      lappend port_rows [list [get_full_name $port] {*}$activity]
    }
  }
  write_table $raw/ports.tsv {port toggle_rate duty} $port_rows

  set summary [open $raw/summary.txt w]
  puts $summary "design\t[get_name [sta::top_instance]]"
  puts $summary "instances\t[llength $instances]"
  puts $summary "activities\t[array size ::so::activity]"
  puts $summary "clock_cells\t[array size clock_cell]"
  puts $summary "complete\t1"
  close $summary
} message]} {
  puts stderr "power_breakdown: $message"
  exit 1
}
puts "power_breakdown: raw tables in $raw"
