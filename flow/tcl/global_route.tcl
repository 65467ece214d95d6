# Global routing and repair on routed parasitics

source flow/tcl/setup.tcl
set top $::env(HSF_ROUTING_TOP)
set_routing_layers -signal M2-$top -clock M4-$top
set_global_routing_layer_adjustment M2-$top $::env(HSF_LAYER_ADJUSTMENT)

# Give a level's upper layers their own adjustment. Over the bank's macros only M5 and M6 are free, and at the
# common 0.25 the router took 154 of the 1,241 nets that cross a macro round its end, the write buffer's clock
# leaves among them; M6 at its full capacity and M5 at 0.1 left one.
if {[info exists ::env(HSF_UPPER_ADJUSTMENT)]} {
  foreach {layer adjustment} $::env(HSF_UPPER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Route, and stop on overflow. The top skips the router's early pin access, since its incremental update
# during the top's setup repair lost track of a clamp cell and stopped the stage (DRT-9419).
if {![info exists ::env(HSF_SKIP_PIN_ACCESS)]} {
  pin_access
}
global_route -congestion_iterations 30 -congestion_report_file $::env(HSF_REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing

# Reroute the nets that a repair touched, and route every net again if that leaves congestion, since the incremental
# route only moves the touched nets (the top's last repair left congestion there, GRT-0116).
proc reroute {report} {
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    puts "grt: the incremental route stopped ($message), routing every net again"
    global_route -congestion_iterations 30 -congestion_report_file $report -verbose
  }
}

# After a repair: legalise the new and resized cells, route the touched nets, and time on the new routes.
proc settle {report} {
  global_route -start_incremental
  detailed_placement
  reroute $report
  estimate_parasitics -global_routing
}

# Repair slew and capacitance, at the top with a cap on unbuffered wire, then setup and hold, on the global routes.
# Free the clock multiplexers and gates first, since electrical repair cannot buffer a net with a dont_touch load (RSZ-3006).
set wire_limit [expr {[info exists ::env(HSF_MAX_WIRE_UM)] ? [list -max_wire_length $::env(HSF_MAX_WIRE_UM)] : {}}]
source flow/tcl/clock_cells.tcl
hold_clock_cells 0
repair_design -slew_margin 10 -cap_margin 10 {*}$wire_limit
settle $::env(HSF_REPORTS)/congestion_repair.rpt

hold_clock_cells_at_outputs 1
repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
hold_clock_cells_at_outputs 0
settle $::env(HSF_REPORTS)/congestion_setup.rpt

# Repair hold with a margin for the top's flat timing, then win back the setup that its buffers cost.
hold_clock_cells_at_outputs 1
repair_timing -hold -hold_margin $::env(HSF_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
hold_clock_cells_at_outputs 0
settle $::env(HSF_REPORTS)/congestion_timing.rpt

# Repair slew once more, and then win back setup without removing buffers, since the setup repair's buffer removal
# can take the wire buffers off a long net again. On the top of top-place-4's flow, bank 3's secondary input came
# from its merge gate 207 um away unbuffered to the detailed route, at 496 ps of slew against the bank view's limit
# of 80, and the routed ECO's slew repair then buffered it with BUFx2 on wires that had no parasitics yet; extracted
# after its route, that input was 122 ps later and missed setup by 74.4 ps. Only where the level asks for it
# (HSF_SLEW_AGAIN, the top), so that the bank's routing stays that of its signed-off run.
if {[info exists ::env(HSF_SLEW_AGAIN)]} {
  repair_design -slew_margin 10 -cap_margin 10 {*}$wire_limit
  settle $::env(HSF_REPORTS)/congestion_slew.rpt
  hold_clock_cells_at_outputs 1
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal -verbose
  hold_clock_cells_at_outputs 0
  settle $::env(HSF_REPORTS)/congestion_final.rpt
}
check_placement

# Join new cells to the supplies.
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(HSF_OUT)
