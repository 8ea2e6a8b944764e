set design $::env(WORST_DESIGN)
set corner $::env(WORST_CORNER)
set mode $::env(WORST_MODE)
source [file dirname [info script]]/path_table.tcl

# one level alone, the top with the partition copies as their timing views
foreach library $::env(WORST_LIBS) {
  read_liberty $library
}
read_verilog $::env(WORST_NETLIST)
link_design $design
read_spef $::env(WORST_SPEF)

set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
set_propagated_clock [all_clocks]

set copies {}
if {$design ne "sawyer_score"} {
  set copies [lmap cell [get_cells * -filter "ref_name == sawyer_score"] {get_full_name $cell}]
}
lassign [signed_check $corner] check delay
set paths [worst_paths $delay 5]
if {[llength $paths] == 0} {
  error "worst paths: no $check path in $design"
}

set table [open $::env(WORST_FILE) w]
write_path_table $table "$design, $mode mode, $check at $corner, five worst paths" [ranked_rows $paths] $copies
close $table
puts [read [open $::env(WORST_FILE)]]
