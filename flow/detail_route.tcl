# Detailed routing

source flow/settings.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

read_db $build_dir/global_route.odb

# The machine is shared, so the router keeps to six threads whatever the command line gave.
set_thread_count 6

detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless that changes.
check_antennas

# Keep-out
# The floorplan's obstructions keep the router off M1 to M4 there, and we count what it drew all the same.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_left [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_top [expr {[$die yMin] + round($keepout_size * $dbu)}]
set low_layers {M1 M2 M3 M4}
set intrusions 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape xMax] <= $keepout_left || [$shape yMin] >= $keepout_top} continue
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $low_layers} { incr intrusions }
  }
}
puts "Keep-out: $intrusions signal shapes on M1 to M4"

write_db $build_dir/routed.odb
