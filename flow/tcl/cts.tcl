# Clock tree and repair at the slow and fast corners

source flow/tcl/setup.tcl
estimate_parasitics -placement

# Estimate clock wires on M5, where the tree is routed, since the platform's figure of 51 ohm/um is for a narrower layer.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(HSF_ROUTING_TOP) -clock M4-$::env(HSF_ROUTING_TOP)

# Upsize the clock gates, because an x1 gate is the root of a subtree of up to 580 registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}
detailed_placement

# Build the tree with strong buffers, clustered sinks and repaired clock nets.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets
set_propagated_clock [all_clocks]

# Move each clock buffer that drives registers alone, beside the tree builder's dummy loads, to the middle of its
# registers, since the tree builder leaves some at a branch point up to 40 um from their sinks, where the leaf wire's
# slew passes 60 ps at the typical corner.
set moved_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    if {$pin eq $output || [string match clkload* [[$pin getInst] getName]]} continue
    if {[[$pin getMTerm] getName] ne "CLK"} {
      set xs {}
      break
    }
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  incr moved_buffers
}
puts "cts: $moved_buffers leaf buffers moved to their registers"
estimate_parasitics -placement
detailed_placement

# Balance a top's tree to the insertion delay of its hardened blocks.
if {[info exists ::env(HSF_CLOCK_BALANCE)]} {
  source /opt/signoff/sdc.tcl
  source flow/tcl/top_clock_balance.tcl
}

# Read the constraints again, so that the port budgets follow the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair setup at either corner. Hold waits for routed parasitics, since its buffers on estimated wires cost the setup paths that share their nets.
repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
detailed_placement
check_placement

# Join new cells to the supplies.
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(HSF_OUT)
