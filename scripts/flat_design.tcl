# the top with every partition copy in full, one corner and one mode
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sawyer_ransac

set copies [lmap cell [get_cells * -filter "ref_name == sawyer_score"] {get_full_name $cell}]
if {[llength $copies] != 4} {
  error "flat design: [llength $copies] copies of sawyer_score in $::env(FLAT_TOP_NETLIST)"
}

# parasitics, every copy with the partition's own
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
