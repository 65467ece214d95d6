# Hornbeam-SF top pins

source flow/tcl/setup.tcl
set block [ord::get_db_block]

# Collect the ports of each interface by name.
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# banks and top section, west to east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hsf_bank"} {
    dict set banks [$inst getName] $inst
  }
}
set banks [lmap name [lsort -dictionary [dict keys $banks]] {dict get $banks $name}]
set section_left [ord::dbu_to_microns [[[lindex $banks 1] getBBox] xMax]]
set section_right [ord::dbu_to_microns [[[lindex $banks 2] getBBox] xMin]]

# each slice port on the north edge over its own bank
foreach inst $banks number {0 1 2 3} {
  set box [$inst getBBox]
  set_io_pin_constraint -region top:[expr {[ord::dbu_to_microns [$box xMin]] + 4}]-[expr {[ord::dbu_to_microns [$box xMax]] - 4}] \
    -pin_names [ports slc${number}_*]
}

# fabric, registers, power handshake, clocks, resets and test on the south edge under the top section
set_io_pin_constraint -region bottom:$section_left-$section_right \
  -pin_names [ports {fab_* axi_* pwr_* clk clk_reg rst_n reg_rst_n scan_* test_mode}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 1 -min_distance_in_tracks

# Fail on any port that no interface took.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
    error "pins: [$bterm getName] has no pin"
  }
}

write_db $::env(HSF_OUT)
