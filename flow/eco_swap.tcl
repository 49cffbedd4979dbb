# Threshold swaps on the routed ECO layout

source flow/settings.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/eco_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef

# The three threshold flavours of a cell share one footprint and one set of pin shapes, so a swap
# needs no new wire and the routed parasitics stay valid. We only swap towards SLVT on paths that
# miss setup or on drivers of slow edges, and leave a cell alone when the hold slack at its output
# is small, since a faster cell there takes hold away.
set swap_margin 5
set hold_floor 10

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> cell vt]} { return "" }
  # Registers and latches stay, since the port constraints take their clock pins as reference pins.
  if {[[$inst getMaster] isSequential] || [string match ICG* $cell]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc swap {inst} {
  set master [faster_master $inst]
  if {$master eq "" || [hold_slack $inst] < $::hold_floor} { return 0 }
  $inst swapMaster $master
  return 1
}

report_wns
report_tns
report_worst_slack -min

# Setup
# Paths are gone once a cell changes, so each round collects its cells before it swaps any.
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $swap_margin -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} { dict set cells [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
  set changed 0
  foreach inst [dict values $cells] { incr changed [swap $inst] }
  incr swapped $changed

  # After a swap, the incremental update left the worst slack at -460 ps where a full update
  # gave -27.6 ps, so every round ends with a full one.
  sta::find_timing -full_update
  puts "Swap round $round: $changed cells to SLVT, worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  if {!$changed} break
}

# Slew
sta::with_output_to_variable slews { report_check_types -max_slew -violators }
set drivers {}
foreach line [split $slews "\n"] {
  if {![regexp {^\s*(\S+/\S+)\s} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm ne "NULL"} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
  }
}
foreach inst [dict values $drivers] { incr swapped [swap $inst] }
sta::find_timing -full_update
puts "ECO swaps: $swapped cells to SLVT"

report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_db $build_dir/eco.odb
