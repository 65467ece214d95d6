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
  set controls [get_ports {scan_en test_mode}]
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
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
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
    # count the delay that an earlier round gave the register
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
    set count [expr {int(ceil((10.0 - $slack) / $step_ps))}]
    if {$count * $step_ps > $room - 30.0 || ($existing + $count) * $step_ps > 100.0} {
      incr skipped
      continue
    }
    dict lappend groups [list [[$clock_pin getNet] getName] $count] $clock_pin
  }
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
  return [list $delayed $chains $skipped]
}
