# Take out hold buffers that setup-critical paths cross where the hold checks behind them keep their margin

# The earliest arrival at a pin at each corner that the session loads, in seconds: {corner seconds}.
proc pin_min_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        set corner [lindex [$path tag] 1]
        set time [$path arrival]
        if {![dict exists $found $corner] || $time < [dict get $found $corner]} {
          dict set found $corner $time
        }
      }
      $paths finish
    }
  }
  return $found
}

# Take a buffer out, and join its loads to its input's net; return that net.
proc remove_buffer_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

# Hold repair puts its buffers where a net's driver feeds every load that needs one, so a path that misses setup can
# carry a buffer that only another branch needs. Remove each hold buffer (a buffer named hold*) on a path that misses
# setup where every hold check behind it, at each of the corners named, keeps margin_ps once the buffer's own delay is gone. The
# hold repair that follows puts buffers back on the branches that need them. Return the nets that now need routing.
proc thin_hold_buffers {corners margin_ps} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [string match hold* [get_full_name $inst]]} {
        dict set candidates [get_full_name $inst] 1
      }
    }
  }
  set nets {}
  set removed 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set input_pin [sta::find_pin $name/A]
    set output_pin [sta::find_pin $name/Y]
    set before [pin_min_arrivals $input_pin]
    set after [pin_min_arrivals $output_pin]
    set fits 1
    foreach corner $corners {
      set path_end [lindex [find_timing_paths -path_delay min -through $output_pin -corner $corner -group_path_count 1] 0]
      if {$path_end eq "" || ![dict exists $before $corner] || ![dict exists $after $corner]} {
        set fits 0
        break
      }
      set slack [expr {[$path_end slack] * 1e12}]
      set delay [expr {([dict get $after $corner] - [dict get $before $corner]) * 1e12}]
      if {$slack - $delay < $margin_ps} {
        set fits 0
      }
    }
    if {!$fits} continue
    if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} continue
    dict set nets [[remove_buffer_cell $inst] getName] 1
    incr removed
  }
  puts "thin: $removed of [dict size $candidates] hold buffers on paths that miss setup removed"
  return [dict keys $nets]
}
