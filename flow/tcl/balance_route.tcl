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

# Clock the top registers that a bank's output reaches late a little later, where their own outputs have the slack.
# Each crossing from a bank carries the 5% OCV derate on the clock paths that the levels do not share, about 650 ps
# there, and the bank's deep clock tree (323 ps) is most of it. The delay is a chain of small buffers between each
# register's leaf net and its clock pin, shared by the registers of a leaf that take the same count.
set step_ps 25.0
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set late {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set pin [$path pin]
  set bank_start 0
  foreach inst $banks {
    if {$start eq [$inst getName] || [string match [$inst getName]/* $start]} {
      set bank_start 1
    }
  }
  if {!$bank_start || [$pin is_top_level_port]} continue
  lappend late [list [$pin instance] [expr {[$path slack] * 1e12}]]
}
set groups {}
set skipped 0
foreach entry $late {
  lassign $entry register slack
  set clock_pin [$register find_pin CLK]
  if {$clock_pin in {NULL {}}} continue
  set clock_pin [sta::sta_to_db_pin $clock_pin]
  if {[string match ICG* [[[$clock_pin getInst] getMaster] getName]]} continue
  set room 1e9
  foreach output {Q QN} {
    set pin [$register find_pin $output]
    if {$pin ni {NULL {}}} {
      set room [expr {min($room, [get_property $pin slack_max])}]
    }
  }
  set count [expr {int(ceil((10.0 - $slack) / $step_ps))}]
  if {$count * $step_ps > min($room - 30.0, 100.0)} {
    incr skipped
    continue
  }
  dict lappend groups [list [[$clock_pin getNet] getName] $count] $clock_pin
}
balance_begin
set delayed 0
set chains 0
foreach key [dict keys $groups] {
  lassign $key net_name count
  set pins [dict get $groups $key]
  set xs [lsort -integer [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]]
  set previous [$block findNet $net_name]
  for {set index 0} {$index < $count} {incr index} {
    set master [expr {$index == $count - 1 && [llength $pins] > 6 ? $leaf_master : $delay_master}]
    set buffer [odb::dbInst_create $block $master clock_skew_${chains}_$index]
    $buffer setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block clock_skew_net_${chains}_$index]
    $previous setSigType CLOCK
    [$buffer findITerm Y] connect $previous
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $previous
  }
  incr delayed [llength $pins]
  incr chains
}
puts "balance: $delayed registers that bank outputs reach late clocked later on $chains chains, $skipped left for want of room"
balance_refresh
report_worst_slack -max -digits 1

report_clock_skew -digits 1
write_db $::env(HSF_OUT)
