# Global placement

source flow/settings.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/scan.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Channel fences
# Each pair's channel holds the R1 registers, their clock gates and the write selects beside the SRAM pins.
# Left free, the placer pulls R1 to the crossbar and the long wire moves into the SRAM's read path.
set block [ord::get_db_block]
set members {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} continue
  regexp $bank_index_pattern [$sram getName] -> bank
  set corner [lindex [dict get $bank_places $bank] 0]
  dict lappend pair_boxes $corner [$sram getBBox]

  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram} continue
      if {[string match wd_in* $pin] && [$other isOutputSignal]} { dict lappend members $corner $inst }
      if {![string match rd_out* $pin]} continue
      dict lappend members $corner $inst
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [[$clock getNet] getFirstOutput] ne "NULL"} {
        dict lappend members $corner [[[$clock getNet] getFirstOutput] getInst]
      }
    }
  }
}

set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
dict for {corner boxes} $pair_boxes {
  lassign $boxes left right
  if {[$left xMin] > [$right xMin]} { lassign $boxes right left }
  set region [odb::dbRegion_create $block channel_$corner]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$left xMax] + $halo}] [$left yMin] [expr {[$right xMin] - $halo}] [$left yMax]
  set group [odb::dbGroup_create $region channel_$corner]
  foreach inst [lsort -unique [dict get $members $corner]] { $group addInst $inst }
  puts "Channel $corner: [llength [$group getInsts]] cells"
}

global_placement -timing_driven -routability_driven -density $place_density

global_connect

estimate_parasitics -placement
report_tns
report_wns

write_db $build_dir/global_place.odb
