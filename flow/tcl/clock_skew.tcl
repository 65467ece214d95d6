# Useful skew for crossings from the banks

# Clock the top registers that a bank's output reaches late a little later, where their own outputs have the slack.
# Each crossing from a bank carries the 5% OCV derate on the clock paths that the levels do not share, about 650 ps
# there, and the bank's deep clock tree (323 ps) is most of it. The delay is a chain of small buffers between each
# register's leaf net and its clock pin, shared by the registers of a leaf that take the same count, and at most
# four buffers in all for a register, counting those of an earlier round. Port registers keep their clock, since
# sign-off bounds their skew (top-signoff-7 had four of them 47 ps off the mean, against 44.4).
# Find the registers that a top port reaches or that reach one, whose clock sign-off holds to the port skew bound.
# The test controls are left out, since the functional modes hold them constant.
proc port_registers {} {
  set names {}
  set controls [get_ports -quiet {scan_en test_mode}]
  set_case_analysis 0 $controls
  set inputs [lmap port [all_inputs -no_clocks] {expr {[string match scan_* [get_full_name $port]] || [get_full_name $port] eq "test_mode" ? [continue] : $port}}]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  unset_case_analysis $controls
  return $names
}

# Take the port registers off the delay chains that an earlier round gave them, back onto the chain's leaf net, and
# remove the chain buffers left without a load. Return the nets that then need routing again.
proc undo_port_delay {} {
  set block [ord::get_db_block]
  set ports [port_registers]
  set nets {}
  set moved 0
  foreach name [dict keys $ports] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set source $net
    while {1} {
      set driver ""
      foreach other [$source getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match clock_skew* [$driver getName]]} break
      set source [[$driver findITerm A] getNet]
    }
    if {$source eq $net} continue
    $clock_pin disconnect
    $clock_pin connect $source
    dict set nets [$net getName] 1
    dict set nets [$source getName] 1
    incr moved
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match clock_skew* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      set input [[$inst findITerm A] getNet]
      dict set nets [$input getName] 1
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        dict unset nets [$output getName]
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  puts "skew: $moved port registers taken off their delay chains, $removed chain buffers removed"
  return [lmap name [dict keys $nets] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]
}

proc delay_late_registers {banks prefix} {
  set step_ps 25.0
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
  set ports [port_registers]
  set groups {}
  set skipped 0
  foreach entry $late {
    lassign $entry register slack
    if {[dict exists $ports [get_full_name $register]]} continue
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
    set existing [delay_chain_length $clock_pin]
    set count [expr {int(ceil((10.0 - $slack) / $step_ps))}]
    if {$count * $step_ps > $room - 30.0 || ($existing + $count) * $step_ps > 100.0} {
      incr skipped
      continue
    }
    dict lappend groups [list [[$clock_pin getNet] getName] $count] $clock_pin
  }
  lassign [insert_delay_chains $groups $prefix] delayed chains
  return [list $delayed $chains $skipped]
}

# Put a chain of small buffers between a leaf net and the clock pins of each group, {{leaf net, buffer count} pins},
# placed at the pins' median. Return the registers and the chains.
proc insert_delay_chains {groups prefix} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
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
      set buffer [odb::dbInst_create $block $master ${prefix}_${chains}_$index]
      $buffer setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block ${prefix}_net_${chains}_$index]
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
  return [list $delayed $chains]
}

# The number of chain buffers that an earlier round put ahead of a register's clock pin.
proc delay_chain_length {clock_pin} {
  set existing 0
  set net [$clock_pin getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clock_skew* [$driver getName]]} break
    incr existing
    set net [[$driver findITerm A] getNet]
  }
  return $existing
}

# Clock any register that misses setup a little later where the hold slack at its input and the setup slack at its
# output leave room, port registers too as long as their clock stays inside sign-off's port skew bound (bound_ps)
# at each corner that the session loads, less 10 ps. A chain buffer takes about 25 ps at SS and 18 ps at FF. A
# register gets the buffers that bring it to 10 ps of slack, or as many as fit, and its output keeps 15 ps.
proc delay_setup_registers {prefix bound_ps} {
  set step_ps 25.0
  set corner_step [dict create SS 25.0 TT 21.0 FF 18.0]
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} continue
    lappend rows [list [$pin instance] $pin [expr {[$path slack] * 1e12}]]
  }
  lassign [::clock_arrival::measure clk] clock_name arrivals means
  set ports [port_registers]
  set groups {}
  set skipped 0
  foreach row $rows {
    lassign $row register data_pin slack
    set name [get_full_name $register]
    set clock_pin [$register find_pin CLK]
    if {$clock_pin in {NULL {}} || ![dict exists $arrivals $clock_pin]} continue
    set db_pin [sta::sta_to_db_pin $clock_pin]
    if {[string match ICG* [[[$db_pin getInst] getMaster] getName]]} continue
    set room_out 1e9
    foreach output {Q QN} {
      set pin [$register find_pin $output]
      if {$pin ni {NULL {}}} {
        set room_out [expr {min($room_out, [get_property $pin slack_max])}]
      }
    }
    set hold {}
    foreach corner [dict keys $means] {
      set path [lindex [find_timing_paths -path_delay min -to $data_pin -corner $corner -group_path_count 1] 0]
      dict set hold $corner [expr {$path eq "" ? 1e9 : [$path slack] * 1e12}]
    }
    set existing [delay_chain_length $db_pin]
    set chosen 0
    for {set count [expr {int(ceil((10.0 - $slack) / $step_ps))}]} {$count > 0} {incr count -1} {
      set fits [expr {$count * $step_ps <= $room_out - 15.0 && ($existing + $count) * $step_ps <= 100.0}]
      dict for {corner arrival} [dict get $arrivals $clock_pin] {
        set step [expr {[dict exists $corner_step $corner] ? [dict get $corner_step $corner] : $step_ps}]
        if {$count * $step > [dict get $hold $corner] - 5.0} {
          set fits 0
        }
        if {[dict exists $ports $name] && abs(($arrival - [dict get $means $corner]) * 1e12 + $count * $step) > $bound_ps - 10.0} {
          set fits 0
        }
      }
      if {$fits} {
        set chosen $count
        break
      }
    }
    if {!$chosen} {
      incr skipped
      continue
    }
    dict lappend groups [list [[$db_pin getNet] getName] $chosen] $db_pin
  }
  lassign [insert_delay_chains $groups $prefix] delayed chains
  return [list $delayed $chains $skipped]
}

# Shorten the tree builder's chain of delay buffers ahead of the root of the register tree (clkbuf_regs_0_*): keep
# two thirds of them, and make them and the root RVT, whose delay falls more from SS to FF. On the bank of
# bank-eco-5 the chain held six LVT buffers (138 ps at SS, 93 at FF), so that the registers on that tree were 4 ps
# before the mean at SS and 14 ps after it at FF, and the input ports' hold at FF and setup at SS left no window
# between them. In sta on sign-off's wires, four RVT buffers and an RVT root put that tree 6.6 ps earlier at SS and
# 17.3 ps earlier at FF: the inputs' hold misses were gone, the worst setup stayed at -18.5 ps, and the new hold misses
# (SRAM addresses, scan inputs, to -10.2 ps) had setup room. Four RVT buffers alone took 12.7 ps off at SS, which
# the inputs' setup and the top's paths into the bank would have lost. Return the net that feeds the root now.
proc shorten_register_chain {} {
  set block [ord::get_db_block]
  set root ""
  foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_0_* [$inst getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    error "shorten_register_chain: no register tree root"
  }
  set chain {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] != 2} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  set count [llength $chain]
  set keep [expr {int(round($count * 2.0 / 3.0))}]
  if {$keep < 1 || $keep == $count} {
    error "shorten_register_chain: a chain of $count delay buffers ahead of [$root getName]"
  }
  set feed [[[lindex $chain [expr {$keep - 1}]] findITerm Y] getNet]
  foreach inst [lrange $chain $keep end] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  [$root findITerm A] connect $feed
  foreach inst [concat [lrange $chain 0 [expr {$keep - 1}]] [list $root]] {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_R]]
  }
  puts "skew: [$root getName] now RVT and behind $keep RVT delay buffers, was $count"
  return [$feed getName]
}

# Give the leaf buffers of late port registers a driver of their own, half way from their parent buffer to them.
# Sign-off holds every port register within bound_ps of the mean clock arrival of all registers. The ports lie at the
# edges, and the leaf buffers there, moved to their registers' middle after the tree, hang on parents up to 80 um away,
# so that whole branches of a bank's register tree came 35 to 46 ps after the mean at SS before the route. Where a
# port register's clock comes more than bound_ps - margin_ps after the mean at any corner that the session loads, its
# leaf buffer moves to a copy of its parent, fed from the parent's input, at the midpoint between the parent and the
# middle of the late leaves that it takes. Return the clock nets that need routing again.
proc split_late_branches {bound_ps margin_ps prefix} {
  # Find the port registers first, since their case analysis leaves the timing to update.
  set ports [port_registers]
  lassign [::clock_arrival::measure clk] clock_name arrivals means
  set limit [expr {$bound_ps - $margin_ps}]
  set block [ord::get_db_block]
  set leaves {}
  dict for {pin corners} $arrivals {
    if {![dict exists $ports [get_full_name [$pin instance]]]} continue
    set late 0
    dict for {corner arrival} $corners {
      if {($arrival - [dict get $means $corner]) * 1e12 > $limit} {
        set late 1
      }
    }
    if {!$late} continue
    foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
        dict set leaves [[$other getInst] getName] [$other getInst]
      }
    }
  }
  # Group the late leaves by parent. A parent all of whose loads are late is itself a late leaf one level up, up to
  # three levels, since a copy of it would take all its loads.
  set by_parent {}
  for {set level 0} {$level < 3 && [dict size $leaves]} {incr level} {
    set groups {}
    dict for {name leaf} $leaves {
      foreach other [[[$leaf findITerm A] getNet] getITerms] {
        if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
          dict lappend groups [[$other getInst] getName] $leaf
        }
      }
    }
    set leaves {}
    dict for {parent_name moved} $groups {
      set parent [$block findInst $parent_name]
      if {[llength $moved] >= [llength [[[$parent findITerm Y] getNet] getITerms]] - 1} {
        dict set leaves $parent_name $parent
      } else {
        dict set by_parent $parent_name $moved
      }
    }
  }
  set nets {}
  set count 0
  dict for {parent_name moved} $by_parent {
    set parent [$block findInst $parent_name]
    set input [[$parent findITerm A] getNet]
    set output [[$parent findITerm Y] getNet]
    set copy [odb::dbInst_create $block [$parent getMaster] ${prefix}_$count]
    set copy_net [odb::dbNet_create $block ${prefix}_net_$count]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    set xs {}
    set ys {}
    foreach leaf $moved {
      lassign [$leaf getLocation] x y
      lappend xs $x
      lappend ys $y
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $copy_net
    }
    lassign [$parent getLocation] parent_x parent_y
    set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $copy setLocation [expr {($parent_x + $middle_x) / 2}] [expr {($parent_y + $middle_y) / 2}]
    $copy setPlacementStatus PLACED
    dict set nets [$input getName] 1
    dict set nets [$output getName] 1
    dict set nets [$copy_net getName] 1
    puts "skew: [llength $moved] late leaves of $parent_name moved to [$copy getName]"
    incr count
  }
  puts "skew: $count branches split"
  return [dict keys $nets]
}
