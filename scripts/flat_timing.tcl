# flat timing of the top with every partition copy in full, one corner a session:
#   make flat-timing-SS flat-timing-FF
# reads FLAT_CORNER, FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_PARTITION_NETLIST, FLAT_PARTITION_SPEF,
# FLAT_SDC and FLAT_REPORT_DIR from the environment
set corner $::env(FLAT_CORNER)
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sawyer_ransac

# every copy of the partition gets the partition's own parasitics
set copies [get_cells * -filter "ref_name == sawyer_score"]
if {[llength $copies] != 4} {
  error "flat timing: [llength $copies] copies of sawyer_score"
}
# before the top is routed its nets stay without parasitics
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  puts "flat timing: top nets without parasitics"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(FLAT_PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set summary [open $report_dir/flat_$corner.txt w]
set violated {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  puts $summary [format "%s %s wns %.1f tns %.1f" $corner $check $worst $total]
  if {$worst < 0.0} {
    lappend violated $check
  }
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $report_dir/flat_${corner}_$check.rpt
}
close $summary
puts [read [open $report_dir/flat_$corner.txt]]
if {[llength $violated] > 0} {
  error "flat timing: $corner misses [join $violated { and }]"
}
