# Bank clock insertion at one corner

source scripts/measure/session.tcl

# Take each register's latency midway between early and late, as the port budgets do.
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} {
  puts "FAIL  insertion: clk is ideal or reaches no register in $::env(MEASURE_ODB)"
  exit 1
}
# Count from the cells on the clock port's net, since the mode's driving cell on clk (BUFx2) adds its own delay there
# (38 to 45 ps at SS on bank-route-4), where in the top the clock gate's delay is already in the pin's arrival.
set port_loads {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $arrival clk]} {
    lappend port_loads [expr {1e12 * [lindex [dict get $arrival clk] 1]}]
  }
}
if {![llength $port_loads]} {
  puts "FAIL  insertion: no clocked cell on the net of the clock port clk"
  exit 1
}
set at_port_loads [expr {[tcl::mathop::+ {*}$port_loads] / [llength $port_loads]}]
puts [format "insertion: %d cells on the clock port's net, reached at %.1f ps mean" [llength $port_loads] $at_port_loads]
set times [lmap {pin corners} $pins {expr {1e12 * [lindex $corners 1] - $at_port_loads}}]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]

set out [open $::env(MEASURE_OUT) w]
puts $out "corner $corner"
puts $out "registers [llength $times]"
puts $out [format "insertion_mean_ps %.1f" $mean]
puts $out [format "insertion_min_ps %.1f" $earliest]
puts $out [format "insertion_max_ps %.1f" $latest]
close $out
puts [format "insertion: %s at %s, %d registers, clk to register %.1f ps mean, %.1f to %.1f ps" \
  [[ord::get_db_block] getName] $corner [llength $times] $mean $earliest $latest]
puts "PASS  insertion: written to $::env(MEASURE_OUT)"
