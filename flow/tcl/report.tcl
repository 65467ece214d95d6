# Timing and area at one corner

# Once the tree is built, read the constraints after the wires, since the port budgets take their reference register
# from the clock arrivals, as sign-off does on its own extraction.
set sdc_files $::env(HSF_SDC)
if {[info exists ::env(HSF_CLOCKS_BUILT)]} {
  set ::env(HSF_SDC) {}
}
source flow/tcl/setup.tcl
if {[info exists ::env(HSF_CLOCKS_BUILT)]} {
  read_extracted_parasitics [file rootname $::env(HSF_OUT)].spef
  set ::env(HSF_SDC) $sdc_files
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set report $::env(HSF_OUT)
set block [ord::get_db_block]

set_cmd_units -time ps -capacitance fF

# Fail on an endpoint that no clock times, a loop or a clock that reaches no register.
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
puts $setup_text

# Leave out the asynchronous inputs, which a set_max_delay bounds, and the synchronisers' first stages that they feed.
set unchecked {}
foreach line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set expected [expr {$name in $::env(HSF_ASYNC_INPUTS)}]
  foreach pattern $::env(HSF_SYNC_FIRST) {
    if {[string match $pattern $name]} {
      set expected 1
    }
  }
  if {!$expected} {
    lappend unchecked $name
  }
}

# Fail on a supply pin left off the grid.
set floating 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr floating
    }
  }
}

# Fail on a macro outside the core, off the grid, unfixed or overlapping another.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}

# worst paths, slack and area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report.paths
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# instances by flavour
set counts {cells 0 L 0 SL 0 R 0 flops 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flops
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set out [open $report w]
puts $out [format "setup_wns_ps %.1f" $wns]
puts $out [format "setup_tns_ps %.1f" $tns]
puts $out [format "hold_wns_ps %.1f" $hold]
puts $out "cells [dict get $counts cells]"
puts $out "flops [dict get $counts flops]"
puts $out [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
puts $out [format "cell_area_um2 %.0f" $cell_area]
close $out
puts [exec cat $report]
if {[llength $unchecked]} {
  error "report: check_setup is not clean: [lrange $unchecked 0 9]"
}
if {$floating} {
  error "report: $floating supply pins are on no net"
}
if {[llength $illegal]} {
  error "report: illegal macros: [join $illegal {, }]"
}
