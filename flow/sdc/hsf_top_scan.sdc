# Hornbeam-SF top scan ports

set scan_clock clk
if {[llength [get_clocks -quiet scan_clk]]} {
  set scan_clock scan_clk
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_clk scan_en scan_in* test_mode}]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival $scan_clock]

# The enable and test mode settle long before any capture edge that uses them, so in the core clock's modes they take only a pin buffer.
set_input_delay {*}$shift -max 100 [get_ports {scan_en test_mode}]
set_input_delay {*}$shift -min 0 [get_ports {scan_en test_mode}]

# chains
set_input_delay {*}$shift -max 400 [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max 400 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]
