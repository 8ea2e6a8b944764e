set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set script_dir [file dirname [info script]]
source $script_dir/flat_design.tcl
source $script_dir/path_table.tcl

set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set prefix $report_dir/flat_${mode}_$corner
lassign [signed_check $corner] signed signed_delay

# summary and full reports; setup and hold must both be met at either corner
set summary [open $prefix.txt w]
set violated {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  puts $summary [format "%s %s %s wns %.1f tns %.1f" $mode $corner $check $worst $total]
  if {$worst < 0.0} {
    lappend violated $check
  }
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > ${prefix}_$check.rpt
}

# worst path into and out of every copy
set registers [all_registers]
set rows {}
foreach copy $copies {
  set inputs [get_pins $copy/* -filter "direction == input"]
  set outputs [get_pins $copy/* -filter "direction == output"]
  lappend rows "into $copy from the spine" \
    [lindex [worst_paths $signed_delay 1 -from $registers -through $inputs] 0]
  lappend rows "into $copy from a port" [lindex [worst_paths $signed_delay 1 -from [all_inputs] -through $inputs] 0]
  lappend rows "out of $copy to the spine" [lindex [worst_paths $signed_delay 1 -through $outputs -to $registers] 0]
  lappend rows "out of $copy to a port" [lindex [worst_paths $signed_delay 1 -through $outputs -to [all_outputs]] 0]
}
set boundary [open ${prefix}_boundary.txt w]
write_path_table $boundary "Flat, $mode mode, $signed at $corner, worst path across each copy's boundary" $rows $copies
close $boundary

set worst [open ${prefix}_worst.txt w]
write_path_table $worst "Flat, $mode mode, $signed at $corner, five worst paths" \
  [ranked_rows [worst_paths $signed_delay 5]] $copies
close $worst

set crossing [worst_paths $signed_delay 1 -through [get_pins -of_objects [get_cells $copies]]]
if {[llength $crossing] == 0} {
  error "flat timing: no path across a partition boundary"
}
set path [lindex $crossing 0]
set end [get_full_name [get_property $path endpoint]]
puts $summary [format "%s %s %s across a partition boundary wns %.1f, %s to %s" $mode $corner $signed \
  [get_property $path slack] [get_full_name [get_property $path startpoint]] $end]
close $summary

puts [read [open $prefix.txt]]
if {[llength $violated] > 0} {
  error "flat timing: $mode mode misses [join $violated { and }] at $corner"
}
