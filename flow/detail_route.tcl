# Detailed routing

source flow/settings.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

read_db $build_dir/global_route.odb

# The machine is shared, so the router keeps to six threads whatever the command line gave.
set_thread_count 6

detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless that changes.
check_antennas

write_db $build_dir/routed.odb

# Parasitics for the ECO
# Extraction drops the router's patches from the database in memory, so it follows write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef

# Keep-out
# The floorplan's obstructions keep the router off M1 to M4 there, and we count what it drew all the same.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_left [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_top [expr {[$die yMin] + round($keepout_size * $dbu)}]
set low_layers {M1 M2 M3 M4}

proc keepout_hits {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set hits 0
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      lassign [expr {[llength $previous] && [lindex $previous 2] eq $layer ? $previous : [list $x $y]}] from_x from_y
      if {$layer in $::low_layers && max($x, $from_x) > $::keepout_left && min($y, $from_y) < $::keepout_top} { incr hits }
      set previous [list $x $y $layer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      if {[[$via getBottomLayer] getName] in $::low_layers && $x > $::keepout_left && $y < $::keepout_top} { incr hits }
      set previous [list $x $y [[$decoder getLayer] getName]]
    } elseif {$opcode != $::odb::dbWireDecoder_RECT} {
      set previous {}
    }
  }
  return $hits
}

set intruders {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [keepout_hits $wire]} { lappend intruders [$net getName] }
}
puts "Keep-out: [llength $intruders] nets on M1 to M4 {[lrange $intruders 0 4]}"
