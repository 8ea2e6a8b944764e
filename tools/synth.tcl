lassign $argv top file_list sdc_file out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : {R L SL}}]
set_thread_count $thread_count

# slow corner, standard cells before the sram, whose view is in ns and pF
foreach vt $vt_list {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}VT_SS_nldm_2*.lib*]]
}
read_liberty $lib_dir/fakeram_256x128.lib
if {[info exists ::env(SYNTH_EXTRA_LIBERTY)]} {
  read_liberty $::env(SYNTH_EXTRA_LIBERTY)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# cells kept out
# DFFHQx4 has no scan twin, and every flop must later become an SDFH
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set clock_gating [expr {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)}]
if {!$clock_gating} {
  lappend dont_use ICG*
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# paths lengthened by 5% beyond the constraints' derate, to cover the scan flops and the placed wires
set_layout_estimate -figures {derate 0.05}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register enables of four bits or more become clock gates; the floorplan ties their test enable to scan_en
if {$clock_gating} {
  set gating_options {-cells ICGx1_ASAP7_75t_R -min_bits 4}
  if {[info exists ::env(SYNTH_CLOCK_GATING_EXCEPT)]} {
    lappend gating_options -except $::env(SYNTH_CLOCK_GATING_EXCEPT)
  }
  set_clock_gating {*}$gating_options
}

set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
foreach module $blackboxes {
  read_rtl -blackbox $module
}
if {[info exists ::env(SYNTH_BREAKDOWN)] && $::env(SYNTH_BREAKDOWN)} {
  set_keep_hierarchy -all -across
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high

file mkdir $out_dir
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
if {[info exists ::env(SYNTH_BREAKDOWN)] && $::env(SYNTH_BREAKDOWN)} {
  report_cell_usage > $out_dir/cell_usage_by_module.txt
}
report_estimate -path_count 4 > $out_dir/estimate.txt
report_results
