source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# clk
# 909 ps, the 1.1 GHz grade; the sign-off's 1.0 GHz timing run of the same layout sets CLK_PERIOD_PS to 1000
if {![info exists ::CLK_PERIOD_PS]} {
  set ::CLK_PERIOD_PS 909
}
create_clock -name clk -period $::CLK_PERIOD_PS [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# the sign-off holds the registers' clock pins to 60 ps of slew at TT; the tree aims at 60 ps at SS, after a leaf of the
# partition reached 66 ps at TT with the libraries' limit as its aim
set_max_transition 60 -clock_path [get_clocks clk]

# aclk
# divided from clk outside the block and rising with every second clk edge, so both are timed together
create_clock -name aclk -period [expr {2 * $::CLK_PERIOD_PS}] -waveform [list 0 $::CLK_PERIOD_PS] [get_ports aclk]
set_clock_uncertainty -setup 30 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# mode
# scan_en and scan_mode are left free, so that repair also sees the shift paths
# they change only between shift cycles of 10 ns, never at speed
# both checks count capture cycles, so that paths into aclk registers keep their hold edge
set_multicycle_path 10 -setup -end -from [get_ports {scan_en scan_mode}]
set_multicycle_path 9 -hold -end -from [get_ports {scan_en scan_mode}]

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival aclk]

# match stream
set_input_delay {*}$core_clock -max 450 [get_ports {match_valid match_data* match_first match_last}]
set_input_delay {*}$core_clock -min 0 [get_ports {match_valid match_data* match_first match_last}]
set_output_delay {*}$core_clock -max 550 [get_ports match_ready]
set_output_delay {*}$core_clock -min 0 [get_ports match_ready]

# pose stream
set_output_delay {*}$core_clock -max 550 [get_ports {pose_valid pose_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {pose_valid pose_data*}]
set_input_delay {*}$core_clock -max 450 [get_ports pose_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pose_ready]

# axi4-lite
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$register_clock -max 900 $axi_inputs
set_input_delay {*}$register_clock -min 0 $axi_inputs
set_output_delay {*}$register_clock -max 900 $axi_outputs
set_output_delay {*}$register_clock -min 0 $axi_outputs

# resets
set_input_delay {*}$core_clock -max 500 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 500 [get_ports aresetn]
set_input_delay {*}$register_clock -min 0 [get_ports aresetn]
# both resets enter two-flop synchronizers in the spine, so they carry no hold check and are bounded to two clk periods,
# the synchronizers' depth: the bound counts from the clock's mean arrival at the registers plus the 500 ps budget, so
# that one period, 909 ps, would bound the insertion delay of the clock tree (about 440 ps) rather than the path
set_max_delay [expr {2 * $::CLK_PERIOD_PS}] -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# scan
# chains 0 to 27 shift on clk and chain 28 on aclk
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 500 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 500 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register_clock -max 500 [get_ports {scan_in[28]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[28]}]
set_output_delay {*}$register_clock -max 500 [get_ports {scan_out[28]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[28]}]
