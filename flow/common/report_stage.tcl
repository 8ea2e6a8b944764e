source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SAWYER_STAGE)
load_design $stage.odb $stage.sdc

# the project's constraints, with port budgets on the built tree from the clock tree stage on
if {$stage ni {2_floorplan 3_place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SAWYER_SDC)
if {$stage ni {2_floorplan 3_place}} {
  set_propagated_clock [all_clocks]
}
if {$stage in {5_route 6_final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set report_dir $::env(REPORTS_DIR)
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/$stage.electrical.rpt
report_design_area

write_def $::env(RESULTS_DIR)/$stage.def
