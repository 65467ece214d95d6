# Timing repair on the routed database

source flow/tcl/setup.tcl
set_propagated_clock [all_clocks]
set top $::env(HSF_ROUTING_TOP)
set_routing_layers -signal M2-$top -clock M4-$top
set block [ord::get_db_block]

# Time every corner on the extracted wires.
read_extracted_parasitics [file rootname $::env(HSF_OUT)].spef $corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each cell's master and place, to find the nets that the repair touches.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}

# Repair slew, setup and hold on the extracted wires, and legalise the new cells. Hold keeps a 5 ps margin for the
# top's flat timing, half the global route's, since these wires are final.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose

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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(HSF_REPORTS)/congestion_eco.rpt

# Join new cells to the supplies, and route the changed nets.
global_connect
detailed_route -output_drc $::env(HSF_REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $::env(HSF_REPORTS)/eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $::env(HSF_REPORTS)/eco_drc.rpt]]
}
puts "eco: $markers markers left"
check_antennas -report_file $::env(HSF_REPORTS)/eco_antennas.rpt

write_db $::env(HSF_OUT)
