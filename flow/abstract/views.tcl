set corner $::env(ABSTRACT_CORNER)
set database $::env(ABSTRACT_DB)

# one corner a session, so that every arc is of this corner alone
foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $database

# a built tree counts from the stage of the database on
set tree_built [regexp {^[4-6]_} [file tail $database]]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# the mean latency of the registers behind the clock pin, by which the top aligns each copy with the spine
if {$tree_built} {
  set latency_file [open $::env(ABSTRACT_DIR)/sawyer_score_$corner.latency w]
  puts $latency_file [format "%.3f" [mean_clock_arrival clk]]
  close $latency_file
}

# the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name sawyer_score_$corner -cell_name sawyer_score \
  $::env(ABSTRACT_DIR)/sawyer_score_$corner.lib

report_clock_latency -include_internal_latency
