# Floorplan and scan targets on a placed database

source flow/settings.tcl

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/placed.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan.odb"}]

set passed 0
set failed 0
proc judge {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  return [expr {abs($twice) / 2}]
}

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc overlaps {box region} {
  lassign $region x1 y1 x2 y2
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# Utilization at floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set utilization [expr {[cell_area $floorplan_block] / [polygon_area [$floorplan_block getCoreAreaPolygon]]}]
judge [expr {abs($utilization - $utilization_target) <= 0.02}] utilization \
  [format "%.1f%% at floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]

read_db $checked_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set placed_utilization [expr {[cell_area $block] / [polygon_area [$block getCoreAreaPolygon]]}]
puts [format "NOTE utilization %.1f%% in %s" [expr {100 * $placed_utilization}] $checked_db]

# Keep-out
set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [$die yMin] [$die xMax] \
  [expr {[$die yMin] + round($keepout_size * $dbu)}]]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
}
judge [expr {![llength $intruders]}] keepout_cells "[llength $intruders] cells or macros inside ([join [lrange $intruders 0 4] ", "])"

set rows [lmap row [$block getRows] { if {![overlaps [$row getBBox] $keepout]} continue; $row getName }]
judge [expr {![llength $rows]}] keepout_rows "[llength $rows] rows inside"

# The grid and the pins are checked shape by shape.
set low_layers {M1 M2 M3 M4}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $keepout]} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] { $layer getName }]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      foreach layer $layers { if {$layer in $low_layers} { incr shapes } }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keepout] && [[$box getTechLayer] getName] in $low_layers} { incr shapes }
    }
  }
}
judge [expr {$shapes == 0}] keepout_shapes "$shapes M1 to M4 shapes inside"

# Signal wires, walked segment by segment, in the keep-out below M5 and on the top's layers
set keepout_left [lindex $keepout 0]
set keepout_top [lindex $keepout 3]
set top_layers {M8 M9 Pad}

proc wire_hits {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set inside 0
  set high 0
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if {$layer in $::top_layers} { incr high }
      lassign [expr {[llength $previous] && [lindex $previous 2] eq $layer ? $previous : [list $x $y]}] from_x from_y
      if {$layer in $::low_layers && max($x, $from_x) > $::keepout_left && min($y, $from_y) < $::keepout_top} { incr inside }
      set previous [list $x $y $layer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      if {[[$via getBottomLayer] getName] in $::low_layers && $x > $::keepout_left && $y < $::keepout_top} { incr inside }
      set previous [list $x $y [[$decoder getLayer] getName]]
    } elseif {$opcode != $::odb::dbWireDecoder_RECT} {
      set previous {}
    }
  }
  return [list $inside $high]
}

set intruders {}
set high_nets {}
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  lassign [wire_hits $wire] inside high
  if {$inside} { lappend intruders [$net getName] }
  if {$high} { lappend high_nets [$net getName] }
}
judge [expr {![llength $intruders]}] keepout_wires \
  "[llength $intruders] of $routed routed nets on M1 to M4 inside ([join [lrange $intruders 0 4] ", "])"

set covered {}
foreach obstruction [$block getObstructions] {
  if {[overlaps [$obstruction getBBox] $keepout]} { lappend covered [[[$obstruction getBBox] getTechLayer] getName] }
}
set missing [lmap layer $low_layers { if {$layer in $covered} continue; set layer }]
set placement_blocked [llength [lmap blockage [$block getBlockages] {
  if {![overlaps [$blockage getBBox] $keepout]} continue; set blockage
}]]
judge [expr {![llength $missing] && $placement_blocked}] keepout_blockages \
  "$placement_blocked placement blockages, routing blockages on {$covered}"

# Pins
set edge_of {}
foreach {edge patterns} $pin_groups {
  foreach port [get_ports $patterns] { dict set edge_of [get_full_name $port] $edge }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $edge_of $name]} {
    lappend misplaced "$name (no edge)"
    continue
  }
  set edge [dict get $edge_of $name]
  set layers [expr {$edge in {west east} ? $side_pin_layers : $end_pin_layers}]
  set boxes [lmap bpin [$bterm getBPins] { concat {*}[$bpin getBoxes] }]
  if {[llength [concat {*}$boxes]] == 0} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  foreach box [concat {*}$boxes] {
    set on_edge [switch $edge {
      west { expr {[$box xMin] == [$die xMin]} }
      east { expr {[$box xMax] == [$die xMax]} }
      south { expr {[$box yMin] == [$die yMin]} }
      north { expr {[$box yMax] == [$die yMax]} }
    }]
    set layer [[$box getTechLayer] getName]
    if {!$on_edge || $layer ni $layers} { lappend misplaced "$name ($layer, not $edge on {$layers})" }
  }
}
judge [expr {![llength $misplaced]}] pins "[dict size $edge_of] ports, [llength $misplaced] misplaced ([join [lrange $misplaced 0 4] ", "])"

# SRAM orientation and corner
set wrong {}
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  incr srams
  if {![regexp $bank_index_pattern [$inst getName] -> bank]} {
    lappend wrong "[$inst getName] (no bank index)"
    continue
  }
  lassign [dict get $bank_places $bank] corner orientation
  set box [$inst getBBox]
  set north [expr {[$box yMin] + [$box yMax] > [$die yMax] + [$die yMin]}]
  set east [expr {[$box xMin] + [$box xMax] > [$die xMax] + [$die xMin]}]
  set found [expr {$north ? "north" : "south"}][expr {$east ? "east" : "west"}]
  if {[$inst getOrient] ne $orientation || $found ne $corner} {
    lappend wrong "bank $bank [$inst getOrient] in $found, not $orientation in $corner"
  }
}
judge [expr {$srams == 8 && ![llength $wrong]}] macros "$srams SRAMs, [llength $wrong] wrong ([join [lrange $wrong 0 3] ", "])"

# Scan flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} { incr scan }
  if {[string match DFF* $name]} { lappend plain [$inst getName] }
}
judge [expr {$scan > 0 && ![llength $plain]}] scan_flops "$scan scan flops, [llength $plain] plain flops ([join [lrange $plain 0 4] ", "])"

# Routing layers
set layer_numbers {}
foreach range [list $signal_layers $clock_layers] {
  foreach layer [split $range -] { lappend layer_numbers [string range $layer 1 end] }
}
judge [expr {[tcl::mathfunc::min {*}$layer_numbers] >= 1 && [tcl::mathfunc::max {*}$layer_numbers] <= 7}] \
  routing_layers "signals $signal_layers, clocks $clock_layers"

set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {M8 M9 Pad}} { incr high_shapes }
    }
  }
}
judge [expr {$high_shapes == 0}] grid_layers "$high_shapes grid shapes on M8 or M9"
judge [expr {![llength $high_nets]}] signal_layers "[llength $high_nets] routed nets on M8 or M9 ([join [lrange $high_nets 0 4] ", "])"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
