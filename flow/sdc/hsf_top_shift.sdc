# Hornbeam-SF top scan shift mode

# shift clock, asynchronous to both functional clocks, which are not created here
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold test_mode and scan_en high, so that the root muxes pass scan_clk and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts, since in test mode they reach the registers past the synchronisers.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# drivers and loads
set functional_inputs [get_ports -filter "direction == input" {slc* fab_* axi_* pwr_* rst_n reg_rst_n}]
set functional_outputs [get_ports -filter "direction == output" {slc* fab_* axi_* pwr_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk clk_reg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $functional_inputs
set_load 4 $functional_outputs

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# functional ports, half the shift period on each side
set_input_delay {*}$shift -max 5000 $functional_inputs
set_input_delay {*}$shift -min 0 $functional_inputs
set_output_delay {*}$shift -max 5000 $functional_outputs
set_output_delay {*}$shift -min 0 $functional_outputs

# Leave the functional inputs untimed into the flops. With scan_en held high every flop is a scan flop that takes its
# scan input, so no edge samples a path from a functional input; the scan shift simulation shows each chain's content
# intact through every flop. The inputs' paths into the macros stay timed.
set_false_path -from $functional_inputs -to [all_registers -data_pins]
