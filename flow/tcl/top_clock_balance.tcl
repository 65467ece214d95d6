# Top clock tree balanced to the banks' insertion delay

set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

# The tree stage balances on wires estimated from placement. The global route stage balances again on its routes,
# since on top-signoff-4 the inner banks' pins came 50 to 60 ps before the outer ones' once routed, where the tree
# stage had them within 10 ps. There each change is routed incrementally before the next measure.
set phase [expr {[info exists ::balance_phase] ? $::balance_phase : "cts"}]
proc balance_begin {} {
  global phase
  if {$phase eq "grt"} {
    global_route -start_incremental
  }
}
proc balance_refresh {} {
  global phase
  detailed_placement
  if {$phase eq "grt"} {
    reroute $::env(HSF_REPORTS)/congestion_balance.rpt
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Follow a clock net up through buffers to the net that the first other cell drives.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Take the slow corner's late arrival at a pin, in ps.
proc arrival_ps {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $clock SS] * 1e12}]
}

# Take the mean slow-corner latency of the registers that a root net clocks, in ps.
proc register_mean {clock root} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[clock_root $net] ne $root} continue
    set sum [expr {$sum + [dict get $corners SS] * 1e12}]
    incr count
  }
  if {!$count} {
    error "balance: no register of $clock hangs on [$root getName]"
  }
  return [expr {$sum / $count}]
}

# Put count buffers between a tree's root net and the cell that drives it.
proc add_delay {net count tag} {
  global block delay_master
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set output $pin
    }
  }
  lassign [[$output getInst] getLocation] x y
  set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${tag}_*]]
  set previous [odb::dbNet_create $block ${tag}_net_$first]
  $previous setSigType CLOCK
  $output disconnect
  $output connect $previous
  for {set index $first} {$index < $first + $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master ${tag}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    if {$index == $first + $count - 1} {
      set next $net
    } else {
      set next [odb::dbNet_create $block ${tag}_net_[expr {$index + 1}]]
      $next setSigType CLOCK
    }
    [$buffer findITerm Y] connect $next
    set previous $next
  }
}

# Put count buffers between a clock pin and its net, beside the pin's cell.
proc delay_pin {pin count tag} {
  global block delay_master
  lassign [[$pin getInst] getLocation] x y
  set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${tag}_*]]
  set previous [$pin getNet]
  $pin disconnect
  for {set index $first} {$index < $first + $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master ${tag}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set next [odb::dbNet_create $block ${tag}_net_$index]
    $next setSigType CLOCK
    [$buffer findITerm Y] connect $next
    set previous $next
  }
  $pin connect $previous
}

# Move the tree builder's delay buffers from ahead of each clock multiplexer to behind it. Ahead of it they delay
# clk alone, so that in test mode scan_clk reaches that multiplexer's trees early by the whole chain (hold -447 ps
# in the shift mode of top-signoff-2).
set moved_chains 0
foreach mux [expr {$phase eq "cts" ? [$block getInsts] : {}}] {
  if {![string match AO22* [[$mux getMaster] getName]] || ![string match *clk*mux* [$mux getName]]} continue
  set input [$mux findITerm A1]
  set chain {}
  set net [$input getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain]} continue
  set first [lindex $chain end]
  set last [lindex $chain 0]
  set output [$mux findITerm Y]
  set tree [$output getNet]
  set inner [odb::dbNet_create $block [$mux getName]_delay]
  $inner setSigType CLOCK
  set last_net [[$last findITerm Y] getNet]
  [$first findITerm A] disconnect
  $input disconnect
  $input connect $net
  $output disconnect
  $output connect $inner
  [$first findITerm A] connect $inner
  [$last findITerm Y] disconnect
  [$last findITerm Y] connect $tree
  odb::dbNet_destroy $last_net
  puts "balance: [llength $chain] delay buffers moved behind [$mux getName]"
  incr moved_chains
}
if {$moved_chains} {
  detailed_placement
  estimate_parasitics -placement
}

# Read each bank's insertion delay as its registers' mean clock latency at the slow corner, which the bank's timing
# view stage writes beside the view from the same session. On bank-route-4 that mean is 323.4 ps, where the middle
# of the view's shortest and longest clock paths, used before, was 310.3 ps.
set insertion ""
set file $::env(HSF_BANK_INSERTION)
if {[file exists $file]} {
  regexp -line {^insertion_mean_ps\s+([0-9.]+)$} [exec cat $file] -> insertion
}
if {$insertion eq ""} {
  error "balance: $file gives no mean register insertion for the bank"
}
puts [format "balance: bank insertion %.1f ps, its registers' mean at the slow corner" $insertion]
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "hsf_bank" ? $inst : [continue]}}]

# Hang each bank's clock gate on a branch of its own from the net that feeds the core register tree, so that the
# banks' and the top's registers share the clock path up to there. A branch runs up the top section to the band, along
# the band and down the channel to its gate, where a bank lies in the way, with a fast buffer every 75 um. The tree stage
# took the gates off the clock before the tree was built.
if {$phase eq "cts"} {
  set branch_master [$db findMaster BUFx12f_ASAP7_75t_SL]
  set branch_step 75000
  set tap [clock_root [$block findNet core_clk_regs]]
  set tap_driver ""
  foreach pin [$tap getITerms] {
    if {[$pin isOutputSignal]} {
      set tap_driver [$pin getInst]
    }
  }
  if {$tap_driver eq ""} {
    error "balance: no cell drives the register tree's root net [$tap getName]"
  }
  lassign [$tap_driver getLocation] tap_x tap_y
  set bank_boxes [lmap inst $banks {$inst getBBox}]
  set north [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]] + 4000}]
  set south [expr {[tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]] - 4000}]
  foreach inst $banks {
    set gate [[lindex [lmap pin [[[$inst findITerm clk] getNet] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getInst]
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne "NULL"} {
      error "balance: [$gate getName] is still on the clock"
    }
    lassign [$gate getLocation] gate_x gate_y

    # corners of the branch's path
    set low_x [expr {min($tap_x, $gate_x)}]
    set high_x [expr {max($tap_x, $gate_x)}]
    set blocked 0
    foreach box $bank_boxes {
      if {[$box xMin] < $high_x && [$box xMax] > $low_x && [$box yMin] < $tap_y && [$box yMax] > $tap_y} {
        set blocked 1
      }
    }
    if {$blocked} {
      set band [expr {abs($north - $gate_y) < abs($gate_y - $south) ? $north : $south}]
      set corners [list $tap_x $tap_y $tap_x $band $gate_x $band $gate_x $gate_y]
    } else {
      set corners [list $tap_x $tap_y $gate_x $tap_y $gate_x $gate_y]
    }

    # buffers along the path, the first at the tap
    set points [list [list $tap_x $tap_y]]
    set carried 0
    foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
      if {$x1 eq ""} break
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      for {set at [expr {$branch_step - $carried}]} {$at < $length} {incr at $branch_step} {
        set share [expr {double($at) / $length}]
        lappend points [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
      }
      set carried [expr {($carried + $length) % $branch_step}]
    }
    set previous $tap
    set index 0
    foreach point $points {
      set buffer [odb::dbInst_create $block $branch_master clkbuf_branch_[$inst getName]_$index]
      $buffer setLocation {*}$point
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block clknet_branch_[$inst getName]_$index]
      $previous setSigType CLOCK
      [$buffer findITerm Y] connect $previous
      incr index
    }
    $gate_clock connect $previous
    puts "balance: [$gate getName] on a branch of [llength $points] buffers from [$tap getName]"
  }
  detailed_placement
  estimate_parasitics -placement
}

# Delay the clock gates of the banks nearer the root until each bank's pin meets the latest. The delay goes ahead
# of the gate, so that the gate still samples its enable just before its bank's pin sees the edge.
for {set round 0} {$round < 3} {incr round} {
  set arrivals [lmap inst $banks {arrival_ps [lindex [get_pins [$inst getName]/clk] 0] clk}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set moved 0
  balance_begin
  foreach inst $banks arrival $arrivals {
    set short [expr {$latest - $arrival}]
    puts [format "balance: %s clock pin at %.1f ps, %.1f ps before the latest bank" [$inst getName] $arrival $short]
    # Add a buffer for each 25 ps, rounded, since the next round measures again: rounding up from 12.9 ps put bank 0's
    # pin 12 ps past the others on the global routes.
    set count [expr {round($short / 25.0)}]
    if {!$count} continue
    set gate_clock ""
    foreach pin [[clock_root [[$inst findITerm clk] getNet]] getITerms] {
      if {[$pin isOutputSignal]} {
        set gate_clock [[$pin getInst] findITerm CLK]
      }
    }
    if {$gate_clock eq "" || ![string match ICG* [[[$gate_clock getInst] getMaster] getName]]} {
      error "balance: [$inst getName]/clk is not driven by a clock gate"
    }
    delay_pin $gate_clock $count clock_delay_[$inst getName]
    incr moved
  }
  if {!$moved} {
    if {$phase eq "grt"} {
      global_route -end_incremental
    }
    break
  }
  balance_refresh
}

set targets {}
foreach inst $banks {
  set pin_arrival [arrival_ps [lindex [get_pins [$inst getName]/clk] 0] clk]
  lappend targets [expr {$pin_arrival + $insertion}]
  puts [format "balance: %s clock pin at %.1f ps, its registers at %.1f ps" [$inst getName] $pin_arrival [expr {$pin_arrival + $insertion}]]
}
set target [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]

# Delay the roots of the core and register clocks' register trees until their registers' mean meets the banks'.
foreach clock {clk clk_reg} tree {core_clk_regs reg_clk} {
  set net [$block findNet $tree]
  if {$net eq "NULL"} {
    error "balance: no register tree net $tree"
  }
  set root [clock_root $net]
  for {set round 0} {$round < 4} {incr round} {
    set mean [register_mean $clock $root]
    set short [expr {$target - $mean}]
    puts [format "balance: %s registers at %.1f ps, %.1f ps short of the banks" $clock $mean $short]
    if {$short < 15.0} break
    balance_begin
    add_delay $net [expr {max(1, int($short / 30.0))}] clock_delay_$clock
    set root [clock_root $net]
    balance_refresh
  }

  # On the routes, delay every bank's pin alike where the core registers came later than the banks'.
  if {$phase eq "grt" && $clock eq "clk" && $short < -15.0} {
    balance_begin
    foreach inst $banks {
      set gate [[lindex [lmap pin [[clock_root [[$inst findITerm clk] getNet]] getITerms] {
        expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getInst]
      delay_pin [$gate findITerm CLK] [expr {max(1, int(-$short / 25.0))}] clock_delay_[$inst getName]
    }
    balance_refresh
    foreach inst $banks {
      puts [format "balance: %s clock pin at %.1f ps after delaying the banks" [$inst getName] \
        [arrival_ps [lindex [get_pins [$inst getName]/clk] 0] clk]]
    }
  }
}
if {$phase ne "cts"} return

# Hang each SRAM's clock pins on the clock net of the nearest core-clock register, since the tree builder puts macros on an early tree.
set core_root [clock_root [$block findNet core_clk_regs]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "hsf_bank"} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach register [$block getInsts] {
    if {![string match SDFH* [[$register getMaster] getName]]} continue
    set net [[$register findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_root $net] ne $core_root} continue
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "balance: no core-clock register for [$inst getName]"
  }

  # Drive the SRAM's clock pins from a twin of that register's leaf buffer beside them, so that the SRAM sits at the
  # leaf's depth without loading it. Hung on the leaf itself, the pins and their wire took a crossbar leaf of 22
  # registers to 103.7 ps of slew at the typical corner (top-signoff-4).
  set leaf ""
  foreach pin [$best getITerms] {
    if {[$pin isOutputSignal]} {
      set leaf [$pin getInst]
    }
  }
  if {$leaf eq ""} {
    error "balance: no buffer drives [$best getName]"
  }
  set twin [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_[$inst getName]]
  set twin_net [odb::dbNet_create $block clknet_sram_[$inst getName]]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set pin_box ""
  foreach clock_pin [$inst getITerms] {
    if {[[$clock_pin getMTerm] getName] ni {clk wclk rclk}} continue
    $clock_pin disconnect
    $clock_pin connect $twin_net
    set pin_box [$clock_pin getBBox]
    puts "balance: [$inst getName]/[[$clock_pin getMTerm] getName] clocked from [$twin getName], a twin of [$leaf getName]"
  }
  set macro_box [$inst getBBox]
  set twin_x [expr {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 2000 : [$macro_box xMax] + 1000}]
  $twin setLocation [expr {max(0, $twin_x)}] [$pin_box yMin]
  $twin setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement
