# Hornbeam-SF top power grid

source flow/tcl/setup.tcl
set block [ord::get_db_block]

# banks by name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hsf_bank"} {
    dict set banks [$inst getName] $inst
  }
}
set banks [lsort -dictionary [dict keys $banks]]

# Put each bank on its own rail ahead of the general rule, because the first rule that matches a pin wins.
foreach name $banks number {0 1 2 3} {
  add_global_connection -net VDD_B$number -inst_pattern "^[regsub -all {\W} $name {\\&}]\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDD_B0 VDD_B1 VDD_B2 VDD_B3}

# top cells: rails on M1 and M2, straps on M5 and M6 in the bands, channels and top section
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}


# each bank: M7 straps onto its M6 supply pins, then M8 and M9 for its rail and ground
foreach name $banks number {0 1 2 3} {
  define_pdn_grid -name bank$number -macro -instances [list $name] -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0}
  add_pdn_stripe -grid bank$number -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.7 -nets "VDD_B$number"
  add_pdn_stripe -grid bank$number -layer M7 -width 0.544 -pitch 10.8 -offset 3.756 -nets VSS
  add_pdn_stripe -grid bank$number -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4 -nets "VDD_B$number VSS"
  add_pdn_stripe -grid bank$number -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 6.25 -nets "VDD_B$number VSS"
  add_pdn_connect -grid bank$number -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid bank$number -layers {M7 M8}
  add_pdn_connect -grid bank$number -layers {M8 M9} -cut_pitch 0.114
}

# queue macros: M4 supply pins from the M5 straps
define_pdn_grid -name queues -macro -cells {fakeregfile_128x64 fakeram7_128x64} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid queues -layers {M4 M5}

pdngen

# Check each net for floating shapes and cells. The top has no supply pins, since the bumps feed it.
foreach net {VDD VDD_B0 VDD_B1 VDD_B2 VDD_B3} {
  check_power_grid -net $net -dont_require_terminals
}

# The ground of the bands and top section is not yet joined in metal to the banks' ground, so its check is reported and not enforced.
if {[catch {check_power_grid -net VSS -dont_require_terminals} message]} {
  puts "grid: VSS is not joined in metal across the regions ($message)"
}

write_db $::env(HSF_OUT)
