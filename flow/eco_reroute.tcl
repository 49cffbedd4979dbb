# Detailed route of the ECO's changed nets, with every other wire held

source flow/settings.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build_dir/eco_patch.def
set block [ord::get_db_block]

set list [open $build_dir/eco_reroute_nets.txt]
set names [split [string trim [read $list]] "\n"]
close $list
set routed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: net $name is not in eco_patch.def" }
  dict set routed $name $net
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Held nets
# The router rips up and redraws the regular wires around each violation, wire type FIXED or not.
# Every other signal net therefore becomes a special net, its wire turned into special shapes that
# the router keeps and routes around. The layout comes from DEF, since this conversion is known to
# crash on a database read from .odb.
#
# The path iterator gives segments and vias but not the router's patches, 123,000 of them in run 9,
# so we decode those separately. Each is four numbers in the wire, offsets from the last point.
proc add_patches {wire special} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_RECT} continue
    set id [$decoder getJunctionId]
    lassign [$decoder getPoint] x y
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] x1 y1 x2 y2
    odb::dbSBox_create $special [$decoder getLayer] [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
      [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] NONE
    incr count
  }
  return $count
}

set start [clock seconds]
set held {}
set shapes 0
set patches 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set point [$piece cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
    }
    incr patches [add_patches $wire $special]
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
  lappend held $net
}
puts "ECO: [llength $held] nets held as $shapes special shapes and $patches patches in [expr {[clock seconds] - $start}] s,\
  [dict size $routed] nets to route"

# Guides of the routed nets
set source [open $build_dir/eco_patch.guide]
set target [open $build_dir/eco_reroute.guide w]
set keep 0
while {[gets $source line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} { set keep [dict exists $routed $line] }
  if {$keep} { puts $target $line }
}
close $source
close $target
read_guides $build_dir/eco_reroute.guide

# In run 12 this session took one net up to M8, which belongs to the die, with set_routing_layers
# given and with whole-die obstructions, which the router did not read. A special net with one
# shape over the whole die on each layer above the signal layers keeps it off them, as the held
# nets keep it off their wires. It lives in this session only, and it comes before pin access, which
# is where the router reads the design.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set keepout [odb::dbNet_create $block eco_layer_keepout]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout ROUTED]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} continue
  odb::dbSBox_create $keepout_wire $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax] NONE
}

# The machine is shared, so pin access and routing keep to six threads whatever the command line gave.
set_thread_count 6
pin_access

# A pin without an access point stops detailed_route (DRT-1231), in run 9 ten minutes in. We name
# such pins now in the router's own words and stop, and eco.tcl frees the wires around them.
# Pin access keeps a preferred access point for each pin of a standard cell, but none for an SRAM's
# pins, so these count all of theirs.
set blocked 0
dict for {name net} $routed {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      if {[llength [$iterm getAccessPoints]]} continue
    } elseif {[llength [$iterm getPrefAccessPoints]]} continue
    puts "Pin [$iterm getName] does not have access point before routing"
    incr blocked
  }
}
if {$blocked} {
  puts "ECO: $blocked pins without access point"
  exit 1
}

# With the other wires held, run 9's changes left 530 violations after the first iteration and 12
# after the thirteenth, and each stubborn-tile iteration took three to four minutes. We stop there,
# and eco.tcl frees the held nets that the report names for the next attempt.
detailed_route -no_pin_access -droute_end_iter 12 -output_drc $build_dir/eco_drc.rpt -verbose 1
odb::dbNet_destroy $keepout

# Only the routed nets go back.
foreach net $held { $net destroySWires }
write_db $build_dir/eco_reroute.odb
