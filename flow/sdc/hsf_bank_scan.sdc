# Hornbeam-SF bank scan ports

set scan_clock clk
if {[llength [get_clocks -quiet scan_clk]]} {
  set scan_clock scan_clk
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival $scan_clock]

# The enable settles within a shift period before any capture edge, so in the core clock's modes it takes only the top's buffer.
set_input_delay {*}$shift -max 100 [get_ports scan_en]
set_input_delay {*}$shift -min 0 [get_ports scan_en]

# chains, from and to the top's scan ports
set_input_delay {*}$shift -max 400 [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max 400 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]
