# Early port registers clocked later, in the routed ECO rounds (uses port_registers and insert_delay_chains of
# clock_skew.tcl)

# Clock each port register that its clock reaches more than bound_ps - margin_ps before the mean arrival of all
# registers, at any corner that the session loads, later through a chain of BUFx4 from its leaf net, as many as
# bring it inside that distance, where its input's hold at each corner keeps 5 ps or its setup leaves room for a hold
# buffer, its output's setup keeps 15 ps and
# its clock stays inside the same distance after the mean. Sign-off holds every port register within bound_ps of
# that mean on either side; the gated trees' registers come out earliest. Return the registers delayed and those left.
proc delay_early_port_registers {bound_ps margin_ps prefix} {
  set corner_step [dict create SS 25.0 TT 21.0 FF 18.0]
  set ports [port_registers]
  lassign [::clock_arrival::measure clk] clock_name arrivals means
  set limit [expr {$bound_ps - $margin_ps}]
  set groups {}
  set left 0
  dict for {pin corners} $arrivals {
    if {![dict exists $ports [get_full_name [$pin instance]]]} continue
    set count 0
    dict for {corner arrival} $corners {
      set step [expr {[dict exists $corner_step $corner] ? [dict get $corner_step $corner] : 25.0}]
      set short [expr {-$limit - ($arrival - [dict get $means $corner]) * 1e12}]
      if {$short > 0} {
        set count [expr {max($count, int(ceil($short / $step)))}]
      }
    }
    if {!$count} continue
    set register [$pin instance]
    set db_pin [sta::sta_to_db_pin $pin]
    set fits 1
    dict for {corner arrival} $corners {
      set step [expr {[dict exists $corner_step $corner] ? [dict get $corner_step $corner] : 25.0}]
      if {($arrival - [dict get $means $corner]) * 1e12 + $count * $step > $limit} {
        set fits 0
      }
    }
    # An input may lose hold where its setup leaves 50 ps for the round's hold repair.
    foreach data_name {D SI SE} {
      set data_pin [$register find_pin $data_name]
      if {$data_pin in {NULL {}}} continue
      if {[get_property $data_pin slack_max] + $count * 25.0 >= 50.0} continue
      foreach corner [dict keys $means] {
        set step [expr {[dict exists $corner_step $corner] ? [dict get $corner_step $corner] : 25.0}]
        set path [lindex [find_timing_paths -path_delay min -to $data_pin -corner $corner -group_path_count 1] 0]
        if {$path ne "" && [$path slack] * 1e12 - $count * $step < 5.0} {
          set fits 0
        }
      }
    }
    foreach output {Q QN} {
      set output_pin [$register find_pin $output]
      if {$output_pin ni {NULL {}} && [get_property $output_pin slack_max] - $count * 25.0 < 15.0} {
        set fits 0
      }
    }
    if {!$fits} {
      puts "skew: [get_full_name $register] comes early and has no room for $count buffers"
      incr left
      continue
    }
    dict lappend groups [list [[$db_pin getNet] getName] $count] $db_pin
  }
  lassign [insert_delay_chains $groups $prefix] delayed chains
  puts "skew: $delayed early port registers clocked later on $chains chains, $left left"
  return [list $delayed $left]
}

# Clock the gated registers whose outputs miss setup at a port earlier, by hanging their clock gate on the net ahead
# of the buffer that drives the gate's clock. Sign-off counts an output's budget from the mean clock arrival of all
# registers; on the routed bank of bank-route-10 the secondary result's output registers sat on a gate behind a delay
# buffer of the tree (37 ps at SS), and xb_sro_presence[7] missed setup by 9.5 ps with no other cell on its way to
# resize. A gate moves where, at each corner that the session loads, its port registers stay within bound_ps -
# margin_ps of the mean, every D and SI input under it and its enable keep the gain plus 15 ps of setup, and every
# hold path from a register under it keeps the gain plus 5 ps, ends on a register under the same gate, which moves
# with it, or ends on an input with 50 ps of setup, where the round's hold repair has room. Scan enables are left
# out, since sign-off's modes hold scan_en constant. Return the clock nets that need routing again.
proc pull_output_gates {bound_ps margin_ps} {
  set ports [port_registers]
  lassign [::clock_arrival::measure clk] clock_name arrivals means
  set limit [expr {$bound_ps - $margin_ps}]
  set gates {}
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_ps] {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} continue
    set clock_pin [[[sta::sta_to_db_pin $start] getInst] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        dict set gates [$driver getName] $driver
        break
      }
      if {![string match BUF* $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  set nets {}
  set moved 0
  dict for {gate_name gate} $gates {
    set clock_net [[$gate findITerm CLK] getNet]
    set feed ""
    foreach other [$clock_net getITerms] {
      if {[$other isOutputSignal]} {
        set feed [$other getInst]
      }
    }
    if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} {
      puts "skew: $gate_name has no clock buffer to bypass"
      continue
    }
    set feed_name [$feed getName]
    set before [::clock_arrival::at_vertex [lindex [[get_pins $feed_name/A] vertices] 0] rise]
    set after [::clock_arrival::at_vertex [lindex [[get_pins $feed_name/Y] vertices] 0] rise]
    set gain {}
    foreach corner [dict keys $means] {
      dict set gain $corner [expr {([dict get $after $clock_name $corner] - [dict get $before $clock_name $corner]) * 1e12}]
    }
    set worst_gain [tcl::mathfunc::max {*}[dict values $gain]]
    # Gather the registers under the gate, through the gated tree's buffers.
    set registers {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} continue
        set inst [$other getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        }
      }
    }
    set registers [lmap register $registers {lindex [get_cells [$register getName]] 0}]
    set names [lmap register $registers {get_full_name $register}]
    # The checks run cheapest first, and the first that fails ends the gate's turn.
    set refusal ""
    set enable [get_pins $gate_name/ENA]
    if {[get_property $enable slack_max] < $worst_gain + 15.0} {
      set refusal "its enable keeps [format %.1f [get_property $enable slack_max]] ps of setup"
    }
    foreach register $registers {
      if {$refusal ne ""} break
      set name [get_full_name $register]
      set clock_pin [$register find_pin CLK]
      if {![dict exists $ports $name] || ![dict exists $arrivals $clock_pin]} continue
      dict for {corner arrival} [dict get $arrivals $clock_pin] {
        set offset [expr {($arrival - [dict get $means $corner]) * 1e12 - [dict get $gain $corner]}]
        if {$offset < -$limit} {
          set refusal "$name would come [format %.1f $offset] ps from the mean at $corner"
          break
        }
      }
    }
    foreach register $registers {
      if {$refusal ne ""} break
      set name [get_full_name $register]
      foreach data_name {D SI} {
        set pin [$register find_pin $data_name]
        if {$pin ni {NULL {}} && [get_property $pin slack_max] < $worst_gain + 15.0} {
          set refusal "$name/$data_name keeps [format %.1f [get_property $pin slack_max]] ps of setup"
          break
        }
      }
    }
    foreach register $registers {
      if {$refusal ne ""} break
      set name [get_full_name $register]
      foreach output {Q QN} {
        set pin [$register find_pin $output]
        if {$pin in {NULL {}} || [get_property $pin slack_min] >= $worst_gain + 5.0} continue
        foreach path [find_timing_paths -path_delay min -from $pin -group_path_count 100 -endpoint_path_count 1 -slack_max [expr {$worst_gain + 5.0}]] {
          set end [$path pin]
          set slack [format %.1f [expr {[$path slack] * 1e12}]]
          if {[$end is_top_level_port]} {
            set refusal "$name/$output reaches [get_full_name $end] with $slack ps of hold"
            break
          }
          if {[get_full_name [$end instance]] in $names} continue
          if {[get_property $end slack_max] < 50.0} {
            set refusal "$name/$output reaches [get_full_name $end] with $slack ps of hold and [format %.1f [get_property $end slack_max]] ps of setup"
            break
          }
        }
        if {$refusal ne ""} break
      }
    }
    if {$refusal ne ""} {
      puts "skew: $gate_name ([llength $registers] registers) stays, since $refusal"
      continue
    }
    set feed_input [[$feed findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $feed_input
    dict set nets [$clock_net getName] 1
    dict set nets [$feed_input getName] 1
    if {[llength [$clock_net getITerms]] < 2} {
      odb::dbInst_destroy $feed
      dict unset nets [$clock_net getName]
      odb::dbNet_destroy $clock_net
    }
    puts "skew: $gate_name ([llength $registers] registers) now ahead of $feed_name, [format %.1f $worst_gain] ps earlier"
    incr moved
  }
  puts "skew: $moved clock gates of outputs short of setup clocked earlier"
  return [dict keys $nets]
}
