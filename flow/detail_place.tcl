# Detailed placement

source flow/settings.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/repair.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# Channel fences
# Tie cells and buffers that serve the R1 registers also land in the channels, where the legalizer
# cannot move them past the SRAMs, so they join the channel's fence.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { $group addInst $inst }
  }
  puts "Channel [$region getName]: [llength [$group getInsts]] cells"
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $build_dir/placed.odb
