set corner $::env(HANDOFF_CORNER)

# one corner a session, so that every arc is of this corner alone
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# the chip's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name sawyer_ransac_$corner -cell_name sawyer_ransac \
  $::env(HANDOFF_DIR)/sawyer_ransac_$corner.lib
