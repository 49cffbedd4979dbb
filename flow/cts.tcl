# Clock trees, then repair at the slow and fast corners

source flow/settings.tcl
source flow/fences.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/stitched.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire is a 51 ohm/um average, and the trees run on M5 at 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_L

# SRAM clocks
# The tree builder gives the SRAMs a tree of their own that arrives well before the registers,
# which turns into hold on every SRAM input. They come off the tree now and hang on its leaves after.
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]
foreach sram $srams {
  set pin [$sram findITerm clk]
  dict set sram_clocks [$sram getName] [[$pin getNet] getName]
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets

# Leaves by clock port, and whether a clock gate stands above them
proc clock_source {net} {
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { set gated 1 }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return {}
}

set dbu [$block getDbUnitsPerMicron]
proc new_clock_buffer {name x y feed} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_buffer] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  return $net
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {!$registers} continue
  lassign [clock_source $net] port gated
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves $port [list [$driver getInst] $x $y $gated]
}

# Stragglers
# Sinks far from their leaf buffer get a buffer of their own beside them, level with that leaf's.
# The two stages of the cfg_clk reset synchronizer sit near the north edge and the rest of cfg_clk
# in the south arm, and their long leaf wire gave 140 ps of slew.
set reach [expr {40 * $dbu}]
set branches 0
dict for {port found} $leaves {
  foreach leaf $found {
    lassign $leaf leaf_buffer x y
    set far {}
    foreach iterm [[[$leaf_buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $leaf_buffer} continue
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > $reach} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set center_x [expr {round([tcl::mathop::+ {*}[lmap iterm $far { lindex [[$iterm getInst] getLocation] 0 }]] / [llength $far])}]
    set center_y [expr {round([tcl::mathop::+ {*}[lmap iterm $far { lindex [[$iterm getInst] getLocation] 1 }]] / [llength $far])}]
    set net [new_clock_buffer clock_branch_$branches $center_x $center_y [[$leaf_buffer findITerm A] getNet]]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    puts "Clock branch $branches: [llength $far] sinks of [[[$leaf_buffer findITerm Y] getNet] getName] on a buffer of their own"
    incr branches
  }
}

# SRAM clocks back on the tree
# Each SRAM gets a buffer of its own beside the nearest leaf buffer of ungated registers of its clock,
# fed by the same net, so that no clock gate stops it, and the long wire to the SRAM's clock pin
# follows the buffer. At the pin itself the buffer could not be legalized at the die's edge (DPL-0036).
# Extracted, this clocks the SRAMs about 60 ps after the register mean at SS, against 28 ps with the
# buffer at the pin, and that costs hold buffers on every SRAM input. Fed from higher up the tree,
# the long wire shifted whole halves of the tree and cost 60 ps of setup.
set index 0
foreach sram $srams {
  set port [dict get $sram_clocks [$sram getName]]
  set pin [[$sram findITerm clk] getBBox]
  set nearest ""
  foreach leaf [dict get $leaves $port] {
    lassign $leaf leaf_buffer x y gated
    if {$gated} continue
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $leaf_buffer $distance $x $y] }
  }
  lassign $nearest leaf_buffer distance x y
  set feed [[$leaf_buffer findITerm A] getNet]
  [$sram findITerm clk] connect [new_clock_buffer sram_clock_$index $x $y $feed]
  puts [format "SRAM %s from %s beside the leaf buffer %s, %.1f um from its clock pin" [$sram getName] \
    [$feed getName] [$leaf_buffer getName] [expr {$distance / double($dbu)}]]
  incr index
}
legalize

# Clock balance
# Paths between the two clocks are single-cycle paths, so cfg_clk's short tree gets buffers at its
# root until its registers' mean arrival matches core_clk's at the slow corner.
set ::clock_tree_built 1
estimate_parasitics -placement

set port [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set location [list [expr {[$port xMin] / double($dbu)}] [expr {[$port yMin] / double($dbu) - 3}]]
proc clock_gap {} {
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
  puts [format "Clock gap at slow: cfg_clk %.1f ps ahead of core_clk" $gap]
  return $gap
}

set delay_buffers 0
set step 0
set gap [clock_gap]
while {$gap > $step / 2 && $delay_buffers < 20} {
  insert_buffer -net cfg_clk -buffer_cell $clock_buffer -buffer_name cfg_clk_delay_$delay_buffers -location $location
  incr delay_buffers
  estimate_parasitics -placement
  set previous_gap $gap
  set gap [clock_gap]
  set step [expr {$previous_gap - $gap}]
}
puts "Clock balance: $delay_buffers buffers at the cfg_clk root"

legalize
read_sdc $flow_sdc
estimate_parasitics -placement

report_clock_skew
foreach clock {core_clk cfg_clk} {
  foreach corner {slow fast} {
    puts [format "Latency %s %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# Repair
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_tns -min
report_worst_slack -min
foreach {corner delay} {slow max slow min fast min} {
  puts "Worst $delay slack at $corner"
  report_checks -path_delay $delay -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/cts.odb
