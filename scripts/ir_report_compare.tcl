# The flow report's static IR analysis of the routed top, rerun on the final DEF with the slow
# corner's libraries alone, so that the same inputs can be given to the router and to OpenROAD
# (make ir-report-compare; Integration notes, Power).
#   IR_TECH_LEFS, IR_LEFS: technology and cell LEFs; IR_LIBS: the slow corner's Liberty files
#   IR_DEF, IR_SDC: the final layout and its constraints; IR_SPEF: its parasitics, or empty for none
#   IR_HOOK: the hook that the final report runs first, which gives M8 and M9 their resistance
foreach lef [concat $::env(IR_TECH_LEFS) $::env(IR_LEFS)] { read_lef $lef }
foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(IR_HOOK)
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  puts "ir-compare: parasitics $::env(IR_SPEF)"
} else {
  puts "ir-compare: no parasitics read"
}
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net
}
