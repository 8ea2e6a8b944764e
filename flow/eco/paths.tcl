source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# the project's constraints on the built tree, with the final extraction
set ::clock_tree_built 1
read_sdc $::env(SAWYER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# worst setup and hold slack of the paths through each pin, a line a corner
set pin_file [open $::env(ECO_PATH_PINS)]
set pins [split [string trim [read $pin_file]] \n]
close $pin_file
set out [open $::env(ECO_PATH_OUT) w]
puts $out "pin\tcorner\tsetup_ps\thold_ps"
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $out "$name\t-\tabsent\tabsent"
    continue
  }
  foreach corner $::env(CORNERS) {
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        lappend slacks unconstrained
      } else {
        lappend slacks [format %.1f [get_property $path slack]]
      }
    }
    puts $out "$name\t$corner\t[join $slacks \t]"
  }
}
close $out
