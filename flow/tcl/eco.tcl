# Timing repair on the routed database

# Read the constraints only once the extracted wires are in, since the port budgets take their reference register
# from the clock arrivals, as sign-off does on its own extraction. Read before the wires, they took another register
# on the bank of bank-eco-5, whose hold at FF then read -4.2 ps where sign-off read -11.2 ps.
set sdc_files $::env(HSF_SDC)
set ::env(HSF_SDC) {}
source flow/tcl/setup.tcl
set top $::env(HSF_ROUTING_TOP)
set_routing_layers -signal M2-$top -clock M4-$top
set block [ord::get_db_block]
# The first round repairs the detailed route's database, each later one the round before's, each on its own extraction.
set round [expr {[info exists ::env(HSF_ECO_ROUND)] ? $::env(HSF_ECO_ROUND) : 1}]
set stage [file rootname [file tail $::env(HSF_OUT)]]

# Time every corner on the wires that the extraction stage wrote. Extracting in this session made the router take
# every net for a new one, and its detailed route restarted from 652,415 markers.
foreach corner $corners {
  read_spef -corner $corner $::env(HSF_SPEF)
}
# Shorten the register tree's delay chain first where the level asks for it, so that the port budgets take their
# reference register from the new tree, as sign-off will.
source flow/tcl/clock_skew.tcl
source flow/tcl/clock_early.tcl
set chain_nets {}
if {$round == 2 && [info exists ::env(HSF_SHORTEN_CHAIN)]} {
  lappend chain_nets [shorten_register_chain]
}
set ::env(HSF_SDC) $sdc_files
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each cell's master and place, to find the nets that the repair touches.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}

global_route -start_incremental

# Give each register that hangs on a clock net more than 40 um from that net's buffer a buffer of its own beside it.
# On the bank of bank-route-4 the tree left SRAM 0's compare register on a branch net 96 um from its driver, and its
# clock pin came out at 62.2 ps of slew at the typical corner, against 60.
set clock_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set local_buffers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < 40000} continue
  set buffer [odb::dbInst_create $block $clock_master clkbuf_local_$local_buffers]
  set local_net [odb::dbNet_create $block clknet_local_$local_buffers]
  $local_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $local_net
  $clock_pin disconnect
  $clock_pin connect $local_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$inst getName] clocked from its own buffer, [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}] um from [$driver getName]"
  incr local_buffers
}

# In the top, take the port registers off their delay chains, and clock the registers that a bank's output still
# reaches late later again, as the balance on global routes does, now on the extracted wires.
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "hsf_bank" ? $inst : [continue]}}]
set skew_nets {}
if {[llength $banks] && $round == 1} {
  set skew_nets [undo_port_delay]
}
if {[llength $banks]} {
  lassign [delay_late_registers $banks clock_skew_${stage}] delayed chains skipped
  puts "eco: $delayed registers that bank outputs reach late clocked later on $chains chains, $skipped left for want of room"
}
# From the second round on where the level asks for it, take out the hold buffers on paths that miss setup where the
# hold checks behind them keep 5 ps. In sta on the wires of top-signoff-9 this took five of the six such buffers out,
# and the acknowledge pwr_ack[0] into sequencer 0's pwr_req went from -25.8 ps to met, hold staying at +3.2 ps.
set thin_nets {}
if {$round >= 2 && [info exists ::env(HSF_THIN_HOLD)]} {
  source flow/tcl/hold_thin.tcl
  set thin_nets [thin_hold_buffers $corners 5.0]
}
# From the second round on, at either level, clock the registers that still miss setup later where their input's hold
# and their output's setup leave room, port registers within sign-off's port skew bound, 5% of the period.
# On the bank of bank-eco-5 the worst misses were port registers 14 ps before the mean, with 20 to 56 ps of hold slack.
if {$round >= 2} {
  set bound_ps [expr {0.05 * [get_property [get_clocks clk] period]}]
  lassign [delay_setup_registers clock_skew_${stage}_setup $bound_ps] delayed chains skipped
  puts "eco: $delayed registers that miss setup clocked later on $chains chains, $skipped left for want of room"
}
# In every round, at either level, clock the gates of registers whose outputs come within 10 ps of missing setup at
# a port one tree buffer earlier, where the port skew bound, less 10 ps, and the slacks around them allow.
set pull_nets [pull_output_gates [expr {0.05 * [get_property [get_clocks clk] period]}] 10.0]
# In every round, at either level, split the branches that reach port registers less than 10 ps inside sign-off's
# port skew bound on its late side.
set split_nets [split_late_branches [expr {0.05 * [get_property [get_clocks clk] period]}] 10.0 clkbuf_split_${stage}]
# and clock the port registers that come out less than 10 ps inside the bound on its early side later.
delay_early_port_registers [expr {0.05 * [get_property [get_clocks clk] period]}] 10.0 clock_skew_${stage}_early

# Repair slew, setup and hold on the extracted wires, and legalise the new cells. Hold keeps a 5 ps margin for the
# top's flat timing, half the global route's, since these wires are final.
# Repair setup by sizing and threshold swaps alone. Buffering on the routed database rebuilt a net's tree from
# global routes that reached one of its 22 pins and stopped the stage (RSZ-0074 on the bank of bank-route-4).
repair_design -slew_margin 5 -cap_margin 5
set sizing_only {-skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal}
hold_clock_cells 1
repair_timing -setup -setup_margin 5 {*}$sizing_only -verbose
repair_timing -hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 0 {*}$sizing_only -verbose
hold_clock_cells 0

# Legalise with the untouched cells locked, so that only new and resized cells move, and free them all if that fails.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] eq [list [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr {![catch {detailed_placement}]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  puts "eco: legalising with the untouched cells locked failed, legalising all"
  detailed_placement
}
check_placement

# Remove the wires of every net on a new, resized or moved cell, so that they are routed again. A swap between
# flavours of one cell keeps its pins, so its wires stay.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Remove the wires of every net on a cell beside a changed one as well, so that their pins are reached afresh beside
# the new shapes. This is a precaution: the stops on pins without an access point (DRT-1231) on the bank of
# bank-route-4 were on scan inputs of untouched registers, the nearest changed cell three or four rows away.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] [$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend changed_boxes [$box yMin] [list [expr {[$box xMin] - 540}] [expr {[$box xMax] + 540}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $changed_boxes [$box yMin]] || [[$inst getMaster] isBlock]} continue
  foreach span [dict get $changed_boxes [$box yMin]] {
    lassign $span low high
    if {[$box xMax] < $low || [$box xMin] > $high} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $touched [$net getName]]} continue
      dict set touched [$net getName] $net
      incr neighbours
    }
    break
  }
}
puts "eco: $neighbours nets on cells beside a changed one"
foreach name [concat $skew_nets $chain_nets $thin_nets $pull_nets $split_nets] {
  dict set touched $name [$block findNet $name]
}

# Route again the signal nets of the markers that the detailed route stage left, if any. On the top of top-route-6
# it ended with 6 markers, shorts and spacing on M6 beside the supply straps in one 5 um spot.
set route_markers $::env(HSF_REPORTS)/route_drc.rpt
if {$round == 1 && [file exists $route_markers]} {
  set marked 0
  foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} [exec cat $route_markers]] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched $name]} continue
      dict set touched $name $net
      incr marked
    }
  }
  puts "eco: $marked nets of the detailed route's markers"
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
# Let the detailed route clear what overflow the new hold buffers leave. On the bank of bank-route-6 the first round's
# 258 hold buffers left the incremental global route congested (GRT-0116), and the round stopped before any detailed route.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(HSF_REPORTS)/congestion_${stage}.rpt

# Route the nets that an earlier try of this stage found with a pin without an access point (DRT-1231) again as
# well; routed from scratch, they found one. A second route in the same session as the failed one left 3,109 markers that it never cleared.
set access_file $::env(HSF_REPORTS)/${stage}_access_nets.txt
if {[file exists $access_file]} {
  foreach name [split [string trim [exec cat $access_file]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: routing $name again, since an earlier try found a pin of it without access"
    }
  }
}

# Join new cells to the supplies, and route the changed nets. On a pin without access, note its net and stop, so
# that the next try removes that net's wires before it routes.
global_connect
set route [list detailed_route -output_drc $::env(HSF_REPORTS)/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {tee -variable route_log $route} message]} {
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $route_log -> cell_name pin_name]} {
    error "eco: detailed route stopped: $message"
  }
  set net [[[$block findInst $cell_name] findITerm $pin_name] getNet]
  set channel [open $access_file a]
  puts $channel [$net getName]
  close $channel
  error "eco: $cell_name/$pin_name has no access point; [$net getName] is noted, run the stage again"
}
set markers 0
if {[file exists $::env(HSF_REPORTS)/${stage}_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $::env(HSF_REPORTS)/${stage}_drc.rpt]]
}
puts "eco: $markers markers left"
check_antennas -report_file $::env(HSF_REPORTS)/${stage}_antennas.rpt

write_db $::env(HSF_OUT)
