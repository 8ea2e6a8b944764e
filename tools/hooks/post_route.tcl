# setup and hold repair on extracted wires, since the placement estimate ran long on short nets
set setup_margin 0
if {[info exists ::env(SAWYER_ROUTED_SETUP_MARGIN)]} {
  set setup_margin $::env(SAWYER_ROUTED_SETUP_MARGIN)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
