# Hornbeam-SF bank floorplan

source flow/tcl/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# cell and macro area, each flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 in %d macros" $cell_area $macro_area [llength $macros]]

# core: 478 rows of 148 grains of 20 sites, 159.84 um, the outline fixed at RTL freeze for 52% of the bank's
# synthesised area then (Hornbeam-SF specification, Bank area); the bank has grown since, and fills it more.
# At 478 rows the strip is 151 um tall, which holds three bump rows on the 50 um pitch, and about 4.8:1.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_height [expr {478 * $row_height}]
set grain [expr {20 * $site_width}]
set core_width [expr {148 * $grain}]
puts [format "floorplan: %.1f%% utilised" [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Columns take a fifth of the width beside the macros each, and the control region the rest.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set free_width [expr {$core_width - 4 * $macro_width}]
set column_width [expr {round(0.2 * $free_width / $grain) * $grain}]
set control_width [expr {$free_width - 2 * $column_width}]
puts [format "floorplan: columns %.2f um, control %.2f um" $column_width $control_width]

# macros in facing pairs, pins toward columns A and B, flush with the south edge
set by_name {}
foreach inst $macros {
  dict set by_name [$inst getName] $inst
}
set macros [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
set slots [list \
  [list 0 MY] \
  [list [expr {$macro_width + $column_width}] R0] \
  [list [expr {2 * $macro_width + $column_width}] MY] \
  [list [expr {3 * $macro_width + 2 * $column_width}] R0]]
foreach inst $macros slot $slots {
  lassign $slot offset orientation
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $offset}] $margin] -orientation $orientation
  puts "floorplan: [$inst getName] at [expr {$margin + $offset}] $margin $orientation"
}

# keep-outs: a halo round every macro for pin access and its power vias
set halo 1.08
foreach inst $macros {
  set halo_dbu [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $::env(HSF_OUT)
