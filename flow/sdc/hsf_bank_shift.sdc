# Hornbeam-SF bank scan shift mode

# shift clock, on the core clock pin
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold scan_en high, so that every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set functional_inputs [get_ports -filter "direction == input" {rst_n slc_* ctl_* xb_* bist_*}]
set functional_outputs [get_ports -filter "direction == output" {slc_* ctl_* xb_* bist_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $functional_inputs
set_load 4 $functional_outputs

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# functional ports, half the shift period on each side, since the top shifts on the same clock
set_input_delay {*}$shift -max 5000 $functional_inputs
set_input_delay {*}$shift -min 0 $functional_inputs
set_output_delay {*}$shift -max 5000 $functional_outputs
set_output_delay {*}$shift -min 0 $functional_outputs
