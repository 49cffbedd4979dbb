# Timing ECO on the routed layout

source flow/settings.tcl
source flow/fences.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
# The first swap session has tried what needs no new wire. The re-route below also re-routes
# nets that the ECO never touched, which cost run 8 15 ps of setup along its worst path.
read_db $build_dir/eco_swapped.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# The re-route moved hold by up to 7 ps and slew by 20 ps in the first full run, so repair
# aims that far inside the limits.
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
    hold [expr {[sta::worst_slack_cmd min] < 0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  puts "ECO violations: $found"
  return [tcl::mathop::+ {*}[dict values $found]]
}

read_parasitics $build_dir/routed.spef
report_tns
report_wns
report_worst_slack -min

if {![violations]} {
  puts "ECO: nothing to route"
  write_db $build_dir/eco_route.odb
  file copy -force $build_dir/routed.spef $build_dir/eco.spef
  exit
}

# Each net keeps its pins and each cell its place and size, so that we see afterwards what changed.
proc signature {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc placement {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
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

# Only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [placement $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
legalize
foreach inst $held { $inst setPlacementStatus PLACED }

# Wires of every net whose pins changed or moved go, and the router draws them again.
# So do the signal wires of the cells that stand beside a new or moved cell in its row. In run 9
# the router stopped with DRT-1231 on such a neighbour's pin, whose old wire kept an access point
# that the new cell had blocked.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [placement $inst]} continue
  set box [$inst getBBox]
  dict lappend changed [$box yMin] [list [$box xMin] [$box xMax]]
}
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
proc beside {inst} {
  set box [$inst getBBox]
  if {![dict exists $::changed [$box yMin]]} { return 0 }
  foreach span [dict get $::changed [$box yMin]] {
    lassign $span low high
    if {[$box xMax] >= $low - $::reach && [$box xMin] <= $high + $::reach} { return 1 }
  }
  return 0
}
set touched {}
set neighbours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [placement $inst]}]
  if {!$moved && ![beside $inst]} continue
  if {!$moved} { incr neighbours }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {!$moved && [$net getSigType] eq "CLOCK"} continue
    dict set touched [$net getName] $net
  }
}
puts "ECO: $neighbours neighbours of new or moved cells"
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [signature $net]} continue
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets rerouted"

global_route -end_incremental
set_thread_count 6

# Should the router still find a pin without an access point, that pin's cell loses its signal
# wires too and the router runs again. If it stops all the same, the route-free layout of the
# first swap session stands, with its parasitics, and sign-off reports what is left.
proc keep_route_free {message} {
  puts "ECO: detailed route stopped ($message), the route-free layout stands"
  file copy -force $::build_dir/eco_swapped.odb $::build_dir/eco_route.odb
  file copy -force $::build_dir/routed.spef $::build_dir/eco.spef
  exit
}

for {set attempt 0} {$attempt < 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> blocked]} { keep_route_free $message }
  set inst [$block findInst [string map {\\ ""} $blocked]]
  if {$inst eq "NULL" || $attempt == 2} { keep_route_free $message }
  puts "ECO: detailed route stopped on a pin of [$inst getName], which loses its wires"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
check_antennas
write_db $build_dir/eco_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_parasitics $build_dir/eco.spef
report_tns
report_wns
report_worst_slack -min
violations
