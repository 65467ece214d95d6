# Clock tree and repair at the slow and fast corners

source flow/tcl/setup.tcl
estimate_parasitics -placement

# Estimate clock wires on M5, where the tree is routed, since the platform's figure of 51 ohm/um is for a narrower layer.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(HSF_ROUTING_TOP) -clock M4-$::env(HSF_ROUTING_TOP)
hold_clock_cells 0

# Upsize the clock gates, because an x1 gate is the root of a subtree of up to 580 registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}
detailed_placement

# Take the banks' clock gates off the clock while the tree is built, since the tree builder gave each outer bank a clone
# of the clock multiplexer of its own on the root's first branch, so that the banks' and the top's registers shared only
# 150 ps of a clock path of about 850 ps, and the 5% OCV derate on the rest cost each crossing about 75 ps (top-signoff-6).
# The balance step hangs the gates on branches of their own from the register tree's root.
set bank_gates {}
if {[info exists ::env(HSF_CLOCK_BALANCE)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "hsf_bank"} continue
    set gate ""
    foreach pin [[[$inst findITerm clk] getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set gate [$pin getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/clk is not driven by a clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend bank_gates $gate
  }
  puts "cts: [llength $bank_gates] bank clock gates taken off the clock"
}

# Build the tree with strong buffers, clustered sinks and repaired clock nets.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets
set_propagated_clock [all_clocks]

# Split each leaf whose registers lie on both sides of a macro, with a second buffer on the far side.
# The router takes such a leaf round the macro's end, since M1 to M4 are blocked over it, and a write-buffer
# leaf of 8 registers 30 um apart came out with 180 um of wire and 357 ps of slew.
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set split_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach pin [$net getITerms] {
    if {$pin eq $output || [string match clkload* [[$pin getInst] getName]]} continue
    if {[[$pin getMTerm] getName] ne "CLK"} {
      set sinks {}
      break
    }
    lappend sinks $pin
  }
  if {[llength $sinks] < 2} continue
  lassign [$inst getLocation] buffer_x buffer_y
  foreach box $macro_boxes {
    set west {}
    set east {}
    foreach pin $sinks {
      lassign [[$pin getInst] getLocation] x y
      if {$y < [$box yMin] || $y > [$box yMax]} continue
      if {$x < [$box xMin]} {
        lappend west $pin
      } elseif {$x > [$box xMax]} {
        lappend east $pin
      }
    }
    if {![llength $west] || ![llength $east]} continue
    set far [expr {$buffer_x < [$box xMin] ? $east : $west}]
    set block [ord::get_db_block]
    set twin [odb::dbInst_create $block [$inst getMaster] split_[$inst getName]]
    set twin_net [odb::dbNet_create $block split_[$net getName]]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set xs {}
    set ys {}
    foreach pin $far {
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      $pin disconnect
      $pin connect $twin_net
    }
    set middle [expr {[llength $xs] / 2}]
    $twin setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $twin setPlacementStatus PLACED
    incr split_leaves
    break
  }
}
puts "cts: $split_leaves leaves split at a macro"

# Move each clock buffer that drives registers alone, and the tree builder's dummy loads on its net, to the middle
# of its registers, since the tree builder leaves some at a branch point up to 40 um from their sinks, where the leaf wire's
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
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  $inst setLocation $x $y

  # Take the dummy loads along, since a dummy left at the branch point can sit across a macro.
  foreach pin [$net getITerms] {
    if {[string match clkload* [[$pin getInst] getName]]} {
      [$pin getInst] setLocation $x $y
    }
  }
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

# Repair setup at either corner, with the clock multiplexers and gates held. Hold waits for routed parasitics, since its
# buffers on estimated wires cost the setup paths that share their nets.
source flow/tcl/clock_cells.tcl
hold_clock_cells_at_outputs 1
repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
hold_clock_cells_at_outputs 0
hold_clock_cells 1
detailed_placement

# Split the branches that reach a bank's port registers late, once the repair has sized the registers, with 15 ps to
# spare for the routed wires.
if {![info exists ::env(HSF_CLOCK_BALANCE)]} {
  source flow/tcl/clock_skew.tcl
  split_late_branches [expr {0.05 * [get_property [get_clocks clk] period]}] 15.0 clkbuf_split
  detailed_placement
  estimate_parasitics -placement
}
check_placement

# Join new cells to the supplies.
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(HSF_OUT)
