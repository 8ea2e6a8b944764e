# setup and hold repair on extracted wires, since the placement estimate ran long on short nets
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
