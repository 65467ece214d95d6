# Hornbeam-SF top constraints

# core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The SoC's clock controller divides clk by two and brings it in on its own port, so it is declared there.
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# interfaces
set slice_inputs [get_ports -filter "direction == input" slc*]
set slice_outputs [get_ports -filter "direction == output" slc*]
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set power_inputs [get_ports -filter "direction == input" pwr_*]
set power_outputs [get_ports -filter "direction == output" pwr_*]
set resets [get_ports {rst_n reg_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk clk_reg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $slice_inputs $fabric_inputs $axi_inputs $power_inputs $resets]
set_load 4 [concat $slice_outputs $fabric_outputs $axi_outputs $power_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# slice ports, north edge over each bank
set_input_delay {*}$core -max 310 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max 310 $slice_outputs
set_output_delay {*}$core -min 0 $slice_outputs

# fabric back-invalidation port, south edge
set_input_delay {*}$core -max 400 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 400 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# AXI4-Lite registers and interrupt, against the register clock at the boundary
set_input_delay {*}$register -max 890 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 890 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs

# power-controller handshake
set_input_delay {*}$core -max 490 $power_inputs
set_input_delay {*}$core -min 0 $power_inputs
set_output_delay {*}$core -max 490 $power_outputs
set_output_delay {*}$core -min 0 $power_outputs

# Both resets are asynchronous and enter through synchronisers, so they are bounded to one core period and kept out of hold.
set_max_delay 888 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
