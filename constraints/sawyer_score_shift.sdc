source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# held high while shifting: scan_en selects the scan inputs and opens the clock gates
set_case_analysis 1 [get_ports scan_en]
# held high while shifting: scan_mode keeps the synchronized reset inactive
set_case_analysis 1 [get_ports scan_mode]

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 13 [all_outputs]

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
# inputs arrive no earlier than 20 ps after the mean, the least of the top's wiring at FF, as in func mode
# (Physical flow, Partition port budgets)
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 2250 $scan_inputs
set_input_delay {*}$outside -min 20 $scan_inputs
set_output_delay {*}$outside -max 2250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
