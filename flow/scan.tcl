# Scan flops

source flow/settings.tcl

read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Flops in name order, so that the bits of one register share a tie cell
set flops [lsort -dictionary [lmap inst [$block getInsts] {
  if {![regexp $flop_pattern [[$inst getMaster] getName]]} continue
  $inst getName
}]]

# SDFH is DFFHQN with a scan mux in front, same pins otherwise. Until the chains are stitched,
# SE follows scan_en and SI is held low by a tie cell shared by a few neighbouring flops.
set count 0
foreach name $flops {
  set flop [$block findInst $name]
  regexp $flop_pattern [[$flop getMaster] getName] -> size vt
  set nets {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block [$db findMaster [format $scan_flop_format $size $vt]] $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable

  if {$count % $tie_fanout == 0} {
    set tie_name scan_tie_[expr {$count / $tie_fanout}]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low_cell 0]] $tie_name]
    set tie_net [odb::dbNet_create $block $tie_name]
    [$tie findITerm [lindex $tie_low_cell 1]] connect $tie_net
  }
  [$scan_flop findITerm SI] connect $tie_net
  incr count
}
puts "Scan: $count flops swapped, [expr {($count + $tie_fanout - 1) / $tie_fanout}] tie cells"

global_connect

write_db $build_dir/scan.odb
