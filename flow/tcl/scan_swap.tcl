# Scan flop replacement

source flow/tcl/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Replace each DFFHQN with the SDFH of its drive and flavour, keeping its name, nets and place.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# Find any flop left without a scan twin.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan: no scan twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} {
  error "scan: $plain flops cannot join a chain"
}

write_db $::env(HSF_OUT)
