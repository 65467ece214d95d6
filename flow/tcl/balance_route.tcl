# Top clock tree balanced again on global routes

# The tree stage balances on wires estimated from placement, and on top-signoff-4 the routed tree brought the outer
# banks' pins 50 to 60 ps after the inner ones', where the tree stage had them within 10 ps. This stage routes the
# tree globally and balances again, routing each change before the next measure. It is a session of its own, since
# the global route stage's slew repair stopped on EST-0104 after the balance ran in the same session.
source flow/tcl/setup.tcl
set top $::env(HSF_ROUTING_TOP)
set_routing_layers -signal M2-$top -clock M4-$top
set_global_routing_layer_adjustment M2-$top $::env(HSF_LAYER_ADJUSTMENT)
global_route -congestion_iterations 30 -congestion_report_file $::env(HSF_REPORTS)/congestion_balance.rpt -verbose
estimate_parasitics -global_routing

proc reroute {report} {
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    puts "balance: the incremental route stopped ($message), routing every net again"
    global_route -congestion_iterations 30 -congestion_report_file $report -verbose
  }
}

# Free the clock gates, whose clock pins the balance delays.
set ::balance_phase grt
source /opt/signoff/sdc.tcl
hold_clock_cells 0
source flow/tcl/top_clock_balance.tcl

source flow/tcl/clock_skew.tcl
balance_begin
lassign [delay_late_registers $banks clock_skew] delayed chains skipped
puts "balance: $delayed registers that bank outputs reach late clocked later on $chains chains, $skipped left for want of room"
balance_refresh
report_worst_slack -max -digits 1

report_clock_skew -digits 1
write_db $::env(HSF_OUT)
