# Layout boxes for the picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set unit [$block getDbUnitsPerMicron]

# write the die, then every placed instance by kind
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match "TAP*" [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
}
close $out
