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

# mode
# scan_en and scan_mode are left free, so that repair also sees the shift paths
# they change only between shift cycles of 10 ns, never at speed
set_multicycle_path 10 -setup -end -from [get_ports {scan_en scan_mode}]
set_multicycle_path 9 -hold -end -from [get_ports {scan_en scan_mode}]

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# an output drives up to about 150 um of the top's wire before the first repeater in the spine, so the layout
# sizes the output buffers for 40 fF; sign-off judges the ports at its own load
set_load 40 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set outside [at_mean_arrival clk]

# load and control from the spine
set spine_inputs [get_ports {rst_n load_* ctl_*}]
set_input_delay {*}$outside -max 270 $spine_inputs
set_input_delay {*}$outside -min 35 $spine_inputs

# counts and inliers to the spine
set spine_outputs [get_ports {cnt_* inl_*}]
set_output_delay {*}$outside -max 160 $spine_outputs
set_output_delay {*}$outside -min -10 $spine_outputs

# scan
# the top's 500 ps and its wiring to the copy's pins, 200 ps inward and 180 ps outward; inputs arrive no earlier than
# 20 ps after the mean, the least of the top's wiring at FF (Physical flow, Partition port budgets)
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 700 $scan_inputs
set_input_delay {*}$outside -min 20 $scan_inputs
set_output_delay {*}$outside -max 680 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
