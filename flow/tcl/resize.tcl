# Port buffers, electrical repair and legal placement

source flow/tcl/setup.tcl
estimate_parasitics -placement

# Buffer every port, so that no port drives or loads cells inside.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Cap the fanout here, so that a wide net such as scan_en gets a tree rather than a chain of slew buffers.
set_max_fanout 32 [current_design]
# The top's links run up to 450 um between banks, so there the unbuffered wire is capped as well.
set wire_limit [expr {[info exists ::env(HSF_MAX_WIRE_UM)] ? [list -max_wire_length $::env(HSF_MAX_WIRE_UM)] : {}}]
repair_design -slew_margin 10 -cap_margin 10 {*}$wire_limit

# Put the named outputs' boundary registers beside their pins.
if {[info exists ::env(HSF_REGISTERS_AT_PINS)]} {
  source flow/tcl/registers_at_pins.tcl
}

detailed_placement
estimate_parasitics -placement

# Keep the clock multiplexers and gates as they are, since setup repair cloned the core clock's multiplexer for the
# outer banks' clock gates (top-route-6), which left the banks and the top's registers only the clock root in common.
# The gates are held at their outputs alone while the repairer works, as after the tree.
source flow/tcl/clock_cells.tcl
hold_clock_cells_at_outputs 1

# Repair setup once at placement, with SLVT free, and legalise again.
repair_timing -setup -setup_margin 0 -skip_pin_swap
hold_clock_cells_at_outputs 0
hold_clock_cells 1
detailed_placement
check_placement

# Join new cells to the supplies.
global_connect

write_db $::env(HSF_OUT)
