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
