# Timing ECO on the routed layout

source flow/settings.tcl
source flow/fences.tcl
source flow/stage.tcl
source flow/text.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

# The first swap session has tried what needs no new wire. A second round starts from the first
# round's database and extraction.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set round_input [expr {$round == 1 ? "eco_swapped.odb" : "eco_round_[expr {$round - 1}].odb"}]
set round_parasitics [expr {$round == 1 ? "routed.spef" : "eco_round_[expr {$round - 1}].spef"}]
puts "ECO: round $round from $round_input"
open_stage $round_input {slow fast}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# The stage acts when hold is under the 6 ps that we aim at on the die, not only when it fails, since
# the die's flat timing reads our hold a few ps worse than the block alone. The re-route moved hold by
# up to 7 ps and slew by 20 ps in the first full run, so repair aims that far inside the limits.
set hold_aim 6
set hold_margin 10
set slew_margin 10

# Parasitics
# Extraction drops the router's patches from the database in memory, and a detailed route after it
# then saw a million violations, so the routed stage extracts after writing its database and the
# ECO reads that SPEF. The ECO's own extraction comes after eco_route.odb is written.
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# The constraints set no fanout limit, and OpenSTA's fanout count crashed here (signal 11 in
# CheckFanouts) on the routed block, so fanout is left to sign-off's electrical check.
proc violations {} {
  set found [dict create \
    setup [expr {[sta::worst_slack_cmd max] < 0}] \
    hold [expr {[sta::worst_slack_cmd min] < $::hold_aim * 1e-12}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  puts "ECO violations: $found"
  return [tcl::mathop::+ {*}[dict values $found]]
}

read_parasitics $build_dir/$round_parasitics
report_tns
report_wns
report_worst_slack -min

# Worst paths
# We note the wire length of every net on the 20 worst setup paths at the slow corner, and compare
# it once the new wires are in.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne {}} { incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}] }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return [expr {double($length) / $::microns}]
}

# The count applies to each path group, so we sort all groups' paths by slack and keep 20.
set watched {}
set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
foreach path [lrange $paths 0 19] {
  foreach pin [[$path path] pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} { set term [$block findBTerm [get_full_name $pin]] }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    dict set watched [$net getName] [wire_length $net]
  }
}
if {![dict size $watched]} { error "ECO: no nets found on the worst setup paths" }

# A net whose pins the ECO changed may change length. One freed for the router's sake, or held, should
# keep it.
proc report_watched {} {
  set outside {changed 0 freed 0 held 0}
  dict for {name before} $::watched {
    set after [wire_length [$::block findNet $name]]
    set change [expr {$before > 0 ? 100.0 * ($after - $before) / $before : ($after > 0 ? 100.0 : 0.0)}]
    if {abs($change) <= 1.0} continue
    if {[dict exists $::changed $name]} {
      set cause changed
    } elseif {[dict exists $::routed $name]} {
      set cause freed
    } else {
      set cause held
    }
    dict incr outside $cause
    puts [format "ECO: worst-path net %s (%s) went from %.2f to %.2f um, %+.1f%%" $name $cause $before $after $change]
  }
  puts "ECO: [dict size $::watched] nets on the 20 worst setup paths,\
    [tcl::mathop::+ {*}[dict values $outside]] with wire length changed by more than 1% ($outside)"
}
set changed {}
set routed {}

if {![violations]} {
  puts "ECO: nothing to route"
  report_watched
  write_db $build_dir/eco_route.odb
  file copy -force $build_dir/$round_parasitics $build_dir/eco.spef
  exit
}

# Each net keeps its pins and each cell its place and size, so that we see afterwards what changed.
proc signature {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc placement {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}
proc changed_cell {inst} {
  set name [$inst getName]
  expr {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne [placement $inst]}
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [signature $net]
}
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [placement $inst] }

# Repair
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalization
# Only new and resized cells move. A new cell keeps one free site on either side, so that the router
# finds access points on its pins and on its neighbours' pins beside the wires that stay.
set held {}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { lappend new_cells [$inst getName] }
  if {[changed_cell $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
if {[llength $new_cells]} { set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1 }
legalize
if {[llength $new_cells]} { set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0 }
foreach inst $held { $inst setPlacementStatus PLACED }

# Changed nets
# A net is routed again when its pins changed or one of its cells moved or changed size. Every other
# wire stays as the routed stage drew it.
set changed {}
foreach inst [$block getInsts] {
  if {![changed_cell $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
# Repair can also leave a net with its pins as they were and no wire. We have not found which step
# does it. In run 12 three such nets stayed open, and the extraction read one path 20 ps fast. So a
# net that joins two pins or more and has no wire is routed again too.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  set open [expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
  if {!$open && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [signature $net]} continue
  dict set changed $name $net
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $new_cells] new cells, [dict size $changed] changed nets"

global_route -end_incremental
write_def $build_dir/eco_patch.def
write_guides $build_dir/eco_patch.guide

# Detailed route
# detailed_route on the whole block rips up and redraws wires around every violation it meets,
# fixed or not, which cost run 8 15 ps of setup along its worst path. eco_reroute.tcl therefore
# routes the changed nets in a session of its own, from the DEF, with every other net held as a
# special net, and we copy the new wires back from its database.
#
# Where a pin of a changed net has no access point, or violations stay, that session names the pin
# or the nets, and we free the wires around them for the next attempt. We read the pin from that
# session's log, since utl::teeStringEnd returned none of the router's messages in run 9. Only if
# all attempts stop does the route-free layout of the first swap session stand, with its parasitics.
proc keep_route_free {message} {
  puts "ECO: detailed route stopped ($message), the route-free layout stands"
  file copy -force $::build_dir/$::round_input $::build_dir/eco_route.odb
  file copy -force $::build_dir/$::round_parasitics $::build_dir/eco.spef
  exit
}

# Each piece of a wire as its layer and two end points, a via as a piece of no length
proc segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set last {}
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set last {}
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    lassign [expr {$last eq {} ? [list $x $y] : $last}] px py
    set last [list $x $y]
    lappend pieces $layer $x $y $px $py
  }
  return $pieces
}

# Nets with a wire on M1 to M5 within a row's height of a pin
set access_layers {M1 M2 M3 M4 M5}
proc wires_near {iterm} {
  set reach [expr {round(0.27 * $::microns)}]
  set box [$iterm getBBox]
  set x1 [expr {[$box xMin] - $reach}]
  set y1 [expr {[$box yMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  set y2 [expr {[$box yMax] + $reach}]
  set found {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach {layer x y px py} [segments $wire] {
      if {$layer ni $::access_layers} continue
      if {max($x, $px) < $x1 || min($x, $px) > $x2 || max($y, $py) < $y1 || min($y, $py) > $y2} continue
      lappend found [$net getName]
      break
    }
  }
  return $found
}

# The signal nets of a standard cell and every wire near its pin. An SRAM keeps its other nets.
proc around_pin {name} {
  regexp {^(.*)/([^/]+)$} $name -> cell pin
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} { keep_route_free "no cell $cell in the database" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { keep_route_free "no pin $name in the database" }
  set names [wires_near $iterm]
  if {[[$inst getMaster] isBlock]} { return $names }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { lappend names [$net getName] }
  }
  return $names
}

# The next attempt routes the nets in pending. Clock trunks keep their wires. Their non-default
# rules may be numbered differently in the DEF's database, and the copy back would not survive the
# check below.
proc free_nets {names} {
  set freed 0
  foreach name $names {
    if {[dict exists $::pending $name]} continue
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
    dict set ::routed $name $net
    dict set ::pending $name $net
    incr freed
  }
  return $freed
}

# New wires
# A wire copied between databases keeps its layers, vias and rules only if both name them alike,
# so each copy is decoded again and compared with its source.
proc outline {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    lappend items $op
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend items [[$decoder getLayer] getName] [$decoder getWireType]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend items {*}[$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend items {*}[$decoder getPoint_ext]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend items [[$decoder getVia] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [[$decoder getTechVia] getName]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend items [[[$decoder getRule] getNonDefaultRule] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lappend items {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]
    }
  }
  return $items
}

proc copy_wires {} {
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $::build_dir/eco_reroute.odb
  set routed_block [[$scratch getChip] getBlock]
  dict for {name net} $::pending {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set source [$routed_block findNet $name]
    if {$source eq "NULL"} { error "ECO: net $name missing from the rerouted database" }
    if {[$source getWire] eq "NULL"} continue
    set wire [odb::dbWire_create $net]
    $wire append [$source getWire]
    if {[outline $wire] ne [outline [$source getWire]]} { error "ECO: the wire of $name changed on its way back" }
  }
  odb::dbDatabase_destroy $scratch
}

# Spacing to held wires
# The re-route session does not apply the corner spacing rule between its wires and the held
# special shapes, and run 12 signed off with 28 such violations on M2 and M3. Once the new wires are
# back, we let the router's checker read the whole layout, where every net is a regular net again,
# in tiles that the new wires cross. A whole-die check took 43 GB, and a 25 um tile takes about
# 2 GB and ten seconds.
proc tiles_crossed {} {
  set size [expr {25 * $::microns}]
  set reach [expr {$::microns / 2}]
  set tiles {}
  dict for {name net} $::pending {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer x y px py} [segments $wire] {
      set column_first [expr {(min($x, $px) - $reach) / $size}]
      set column_last [expr {(max($x, $px) + $reach) / $size}]
      set row_first [expr {(min($y, $py) - $reach) / $size}]
      set row_last [expr {(max($y, $py) + $reach) / $size}]
      for {set column $column_first} {$column <= $column_last} {incr column} {
        for {set row $row_first} {$row <= $row_last} {incr row} { dict set tiles [list $column $row] 1 }
      }
    }
  }
  return [lmap tile [dict keys $tiles] {
    lassign $tile column row
    list [expr {$column * $size}] [expr {$row * $size}] [expr {($column + 1) * $size}] [expr {($row + 1) * $size}]
  }]
}

# The nets of each violation between a new wire and a held one. A violation that names only new
# wires, only held ones, or one net alone, counts for nothing. The checker reads over 700 such
# violations (end of line, spacing, width) all over run 12's layout read back from disk, and
# sign-off reported none of them.
#
# The router keeps the layout it read at its first check for the rest of a session, so each check
# runs in a session of its own on a copy of this database.
proc spacing_partners {attempt} {
  set tiles [tiles_crossed]
  write_text $::build_dir/eco_check_tiles.txt [join $tiles "\n"]
  write_db $::build_dir/eco_check.odb
  set report_path $::build_dir/eco_spacing_$attempt.rpt
  set log $::build_dir/eco_check_$attempt.log
  set start [clock seconds]
  if {[catch {exec [info nameofexecutable] -exit -no_init -threads 6 flow/eco_check.tcl > $log 2>@1} message]} {
    error "ECO: the spacing check stopped ([string trim $message]), see $log"
  }
  file rename -force $::build_dir/eco_check.rpt $report_path
  file delete $::build_dir/eco_check.odb

  set nets {}
  set pairs {}
  foreach {match kind sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} [read_text $report_path]] {
    set new 0
    set held 0
    set names [lmap {token name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    foreach name $names {
      if {[dict exists $::pending $name]} { incr new } else { incr held }
    }
    if {!$new || !$held} continue
    dict set pairs [lsort [list $kind {*}$names]] 1
    lappend nets {*}$names
  }
  puts "ECO: [llength $tiles] tiles checked in [expr {[clock seconds] - $start}] s,\
    [dict size $pairs] violations between new and held wires, see $report_path"
  return [lsort -unique $nets]
}

# Only the nets of a violation go to the next attempt, both the new wire and the held one. Every
# other new wire is held from then on. When each attempt routed every net again, the new wires kept
# meeting other held wires, and run 13's count went from 14 to 11 over two attempts.
set routed $changed
set pending $changed
set attempts 12
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  write_text $build_dir/eco_reroute_nets.txt [join [dict keys $pending] "\n"]
  file delete $build_dir/eco_drc.rpt $build_dir/eco_reroute.odb
  set log $build_dir/eco_reroute_$attempt.log
  puts "ECO: attempt $attempt routes [dict size $pending] nets, log in $log"
  set failed [catch {exec [info nameofexecutable] -exit -no_init -threads 6 flow/eco_reroute.tcl > $log 2>@1} message]
  set text [read_text $log]
  if {$failed} {
    set blocked [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
    if {![llength $blocked]} { keep_route_free "[string trim $message], see $log" }
    set names {}
    foreach pin $blocked { lappend names {*}[around_pin $pin] }
    set freed [free_nets [lsort -unique $names]]
    puts "ECO: [llength $blocked] pins without access point, $freed nets freed around them"
    if {!$freed || $attempt == $attempts} { keep_route_free "pins without access point, see $log" }
    continue
  }
  if {![file exists $build_dir/eco_drc.rpt] || ![file exists $build_dir/eco_reroute.odb]} {
    error "ECO: $log left no violation report or database"
  }
  set report [read_text $build_dir/eco_drc.rpt]
  set markers [regexp -all -inline -line {^violation type:} $report]
  puts "ECO: router violations [llength $markers]"
  if {[llength $markers] && $attempt < $attempts} {
    file copy -force $build_dir/eco_drc.rpt $build_dir/eco_drc_$attempt.rpt
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $report] {set name}]
    set freed [free_nets [lsort -unique $names]]
    puts "ECO: $freed held nets named by violations freed"
    if {$freed} continue
  }

  copy_wires
  set nets [spacing_partners $attempt]
  if {![llength $nets]} break
  if {$attempt == $attempts} {
    puts "ECO: violations beside the new wires stay after $attempts attempts"
    break
  }
  set pending {}
  set freed [free_nets $nets]
  puts "ECO: $freed nets of those violations freed"
  if {!$freed} {
    puts "ECO: violations beside the new wires stay, with no net to free"
    break
  }
  dict for {name net} $pending {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  write_def $build_dir/eco_patch.def
}
puts "ECO: [dict size $routed] nets rerouted, [expr {[dict size $routed] - [dict size $changed]}] of them freed for access or violations"
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open [$net getName] }
}
if {[llength $open]} { error "ECO: [llength $open] nets have no wire after the re-route: [lrange $open 0 9]" }
report_watched

check_antennas
write_db $build_dir/eco_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_parasitics $build_dir/eco.spef
report_tns
report_wns
report_worst_slack -min

# Second round
# A round repairs on the routed parasitics, with estimates for the nets it changes. In run 12 the
# first round's re-route made a hold path into an SRAM 20 ps faster than repair had estimated, and
# hold ended at -18 ps. So a round that leaves a violation hands its database and extraction to one
# more round, which the make file starts in a session of its own.
if {[violations] && $round < 2} {
  file copy -force $build_dir/eco_route.odb $build_dir/eco_round_$round.odb
  file copy -force $build_dir/eco.spef $build_dir/eco_round_$round.spef
  puts "ECO: round $round leaves violations"
}
