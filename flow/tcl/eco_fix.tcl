# Last routed ECO round: fixes at the endpoints that the repairer leaves

# This round is the routed ECO of eco.tcl, with its repair replaced by fixes at each endpoint that still misses its
# target at any corner that the session loads. On the bank of bank-eco-7 the repairer left six input registers
# within 5.1 ps of a hold miss (RSZ-0064 on done_slot[3], with 30 ps of setup slack) and four inputs and one output
# up to 4.1 ps short of setup (RSZ-0062), and each round's hold repair put back the hold buffers that the round's
# thinning had taken out. Here, at each endpoint in turn, worst first:
# - a hold miss gets the one cell swap on its worst hold path (another size up to twice the area, or a slower
#   threshold, of the same function) that gains it most where the pin's setup slack stays above
#   HSF_FIX_SETUP_GUARD_PS, again until it reaches HSF_FIX_HOLD_PS; where no swap gains, a buffer in front of the
#   pin, the first of HSF_FIX_HOLD_BUFFERS that keeps that setup slack;
# - a setup miss gets the one swap on its worst path (other sizes, or LVT and SLVT) that gains it most, again until it
#   reaches HSF_FIX_SETUP_PS, where the swap leaves the pin's hold slack at HSF_FIX_HOLD_PS or above.
# Every swap or buffer must also leave the worst setup and hold slack at the loaded corners at their targets or no
# worse than before, and the total negative setup slack no worse. Cells that drive a clock net are left as they are.
# Each fix is timed on the extracted wires before it is kept. A swap keeps its nets' parasitics; a new buffer's
# nets have none until the round's route, hence the setup guard. eco.tcl then legalises, routes the changed nets and
# writes the database as in every round. Every fix goes to the reports folder, one line each.

source flow/tcl/hold_thin.tcl

proc fix_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst slack of a pin over the loaded corners, in ps: side max (setup) or min (hold).
proc fix_pin_slack {pin side} {
  set path_end [lindex [find_timing_paths -path_delay $side -to $pin -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "eco fix: no $side path ends at [get_full_name $pin]"
  }
  return [fix_ps [$path_end slack]]
}

# Endpoints whose worst slack over the loaded corners is below target_ps, worst first.
proc fix_endpoints {side target_ps} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
    if {[fix_ps [$path_end slack]] >= $target_ps} break
    lappend pins [[$path_end vertex] pin]
  }
  return $pins
}

proc fix_note {channel text} {
  puts "eco fix: $text"
  puts $channel $text
}

# Other sizes and thresholds of a cell's function, with the same pins, in the flavours named. A register's other
# sizes and thresholds count too: a flavour's setup time and clock-to-output differ.
proc fix_alternatives {lib_cell flavours} {
  set cell_name [get_name $lib_cell]
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|SL|R)$} $cell_name -> family]} {
    return {}
  }
  set pins [lsort [lmap port [get_lib_pins -of_objects $lib_cell] {get_name $port}]]
  set found {}
  foreach candidate [get_lib_cells [lmap flavour $flavours {string cat */ $family x*_ASAP7_75t_ $flavour}]] {
    set candidate_name [get_name $candidate]
    if {$candidate_name eq $cell_name || [dict exists $found $candidate_name]} continue
    if {![regexp "^${family}x\[0-9\]+f?_ASAP7_75t_([join $flavours |])\$" $candidate_name]} continue
    if {[lsort [lmap port [get_lib_pins -of_objects $candidate] {get_name $port}]] ne $pins} continue
    dict set found $candidate_name 1
  }
  return [dict keys $found]
}

# Whether a cell drives a clock net, as the tree's buffers and gates do: the fixes leave the tree as it is.
proc fix_on_clock {inst} {
  foreach pin [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The one swap on the worst side (max or min) path to a pin that gains the pin most, where the swap keeps the pin's
# slack on the other side at other_floor_ps or above, the worst slack of either side at its floor or no worse than
# before, and the total negative setup slack no worse. Applied; returns {instance old new gain}, or {} for none.
proc fix_best_swap {pin side flavours other_floor_ps setup_floor_ps hold_floor_ps} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set before [fix_pin_slack $pin $side]
  set worst_setup [expr {min([fix_ps [sta::worst_slack_cmd max]], $setup_floor_ps)}]
  set worst_hold [expr {min([fix_ps [sta::worst_slack_cmd min]], $hold_floor_ps)}]
  set tns [fix_ps [sta::total_negative_slack_cmd max]]
  set path_end [lindex [find_timing_paths -path_delay $side -to $pin -group_path_count 1] 0]
  set best {}
  set best_gain 0.3
  set seen {}
  foreach path_pin [[$path_end path] pins] {
    set inst [$path_pin instance]
    if {[$path_pin is_top_level_port] || $inst eq "NULL"} continue
    set inst_name [get_full_name $inst]
    set lib_cell [get_property $inst liberty_cell]
    set cell_name [get_name $lib_cell]
    if {[regexp {ICG|DHL|DLL|^fake} $cell_name] || [dict exists $seen $inst_name] || [fix_on_clock $inst]} continue
    dict set seen $inst_name 1
    foreach candidate [fix_alternatives $lib_cell $flavours] {
      if {[get_property [lindex [get_lib_cells */$candidate] 0] area] > 2.0 * [get_property $lib_cell area]} continue
      replace_cell $inst_name $candidate
      set gain [expr {[fix_pin_slack $pin $side] - $before}]
      if {$gain > $best_gain && [fix_pin_slack $pin $other] >= $other_floor_ps
          && [fix_ps [sta::worst_slack_cmd max]] >= $worst_setup && [fix_ps [sta::worst_slack_cmd min]] >= $worst_hold
          && [fix_ps [sta::total_negative_slack_cmd max]] >= $tns - 0.05} {
        set best [list $inst_name $cell_name $candidate]
        set best_gain $gain
      }
      replace_cell $inst_name $cell_name
    }
  }
  if {$best eq {}} {
    return {}
  }
  replace_cell [lindex $best 0] [lindex $best 2]
  return [concat $best $best_gain]
}

# Register inputs that miss hold: slower cells on the path first, whose wires keep their extracted parasitics, then
# a buffer in front of the pin, which leaves its driver's net without them until the route and so needs the margin.
proc fix_hold {channel target_ps setup_target_ps guard_ps buffers} {
  set count 0
  foreach pin [fix_endpoints min $target_ps] {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      fix_note $channel "hold $name: an output port, left"
      continue
    }
    for {set step 0} {$step < 8} {incr step} {
      set hold [fix_pin_slack $pin min]
      if {$hold >= $target_ps} break
      set setup [fix_pin_slack $pin max]
      set swap [fix_best_swap $pin min {L R} $guard_ps $setup_target_ps $target_ps]
      if {$swap ne {}} {
        lassign $swap inst_name cell_name candidate
        fix_note $channel [format "hold %s: %.1f to %.1f ps, setup %.1f to %.1f ps, %s %s to %s" $name $hold \
          [fix_pin_slack $pin min] $setup [fix_pin_slack $pin max] $inst_name $cell_name $candidate]
        incr count
        continue
      }
      set kept ""
      foreach buffer $buffers {
        set inst_name [get_full_name [insert_buffer -buffer_cell $buffer -load_pins [list $pin] -buffer_name fixhold_$count \
          -net_name fixnet_$count]]
        set new_hold [fix_pin_slack $pin min]
        set new_setup [fix_pin_slack $pin max]
        if {$new_setup >= $guard_ps && $new_hold > $hold} {
          set kept $inst_name
          break
        }
        remove_buffer_cell [sta::sta_to_db_inst [sta::find_instance $inst_name]]
      }
      if {$kept eq ""} {
        fix_note $channel [format "hold %s: %.1f ps, setup %.1f ps, no swap or buffer fits" $name $hold $setup]
        break
      }
      fix_note $channel [format "hold %s: %.1f to %.1f ps, setup %.1f to %.1f ps, %s (%s)" $name $hold $new_hold \
        $setup $new_setup $kept $buffer]
      incr count
    }
  }
  return $count
}

# Registers and outputs that miss setup: faster cells on the worst path.
proc fix_setup {channel target_ps hold_ps} {
  set count 0
  foreach pin [fix_endpoints max $target_ps] {
    set name [get_full_name $pin]
    for {set step 0} {$step < 12} {incr step} {
      set setup [fix_pin_slack $pin max]
      if {$setup >= $target_ps} break
      set swap [fix_best_swap $pin max {L SL} $hold_ps $target_ps $hold_ps]
      if {$swap eq {}} {
        fix_note $channel [format "setup %s: %.1f ps, no swap gains" $name $setup]
        break
      }
      lassign $swap inst_name cell_name candidate
      fix_note $channel [format "setup %s: %.1f to %.1f ps, %s %s to %s" $name $setup [fix_pin_slack $pin max] \
        $inst_name $cell_name $candidate]
      incr count
    }
  }
  return $count
}

# Run the fixes where eco.tcl first calls repair_design, once the extracted wires, the constraints and the
# incremental global route are in, and leave the repairer's timing passes out of this round.
rename repair_design repair_design_after_fixes
proc repair_design {args} {
  set stage [file rootname [file tail $::env(HSF_OUT)]]
  set channel [open $::env(HSF_REPORTS)/${stage}_fixes.txt w]
  puts $channel "# fixes of the routed ECO round $stage, written by flow/tcl/eco_fix.tcl"
  set hold_target $::env(HSF_FIX_HOLD_PS)
  set holds [fix_hold $channel $hold_target $::env(HSF_FIX_SETUP_PS) $::env(HSF_FIX_SETUP_GUARD_PS) $::env(HSF_FIX_HOLD_BUFFERS)]
  set swaps [fix_setup $channel $::env(HSF_FIX_SETUP_PS) $hold_target]
  fix_note $channel "$holds fixes for hold, $swaps for setup"
  fix_note $channel [format "worst setup %.1f ps, worst hold %.1f ps at the loaded corners" \
    [fix_ps [sta::worst_slack_cmd max]] [fix_ps [sta::worst_slack_cmd min]]]
  close $channel
  rename repair_design {}
  rename repair_design_after_fixes repair_design
  uplevel 1 [list repair_design {*}$args]
}
proc repair_timing {args} {
  puts "eco fix: repair_timing $args left out of this round"
}
source flow/tcl/eco.tcl
