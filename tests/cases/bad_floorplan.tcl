# Bad input for check-floorplan: one SRAM turned and one pin moved to the wrong edge

source flow/settings.tcl

read_db $build_dir/placed.odb
set block [ord::get_db_block]

set sram [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getName
}]] 1]
set inst [$block findInst $sram]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setPlacementStatus LOCKED

place_pin -pin_name strm_valid -layer M5 -location [list 60 $die_height] -pin_size {0.024 0.2} -force_to_die_boundary

write_db $build_dir/bad_floorplan.odb
