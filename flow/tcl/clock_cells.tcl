# Clock gates held at their outputs

# Hold the clock gates by their gated clocks alone during timing repair, so that the repairer can move a gate's test
# enable to a new buffer of the scan-enable tree. A gate held whole stops the bank's setup repair on that tree
# (ODB-0370, attempt to disconnect SE or ENA of a dont_touch gate), at placement, after the tree and after global
# route. The gates' masters are all on the dont-use list, so nothing can resize or swap them.
proc hold_clock_cells_at_outputs {hold} {
  hold_clock_cells $hold
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch $hold
      }
    }
  }
}
