# Clock trees, then repair at the slow and fast corners

source flow/settings.tcl
source flow/fences.tcl
source flow/stage.tcl
source flow/sram_clock.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

open_stage stitched.odb {slow fast}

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

# Clock gates
# Global placement left the lane gates up to 87 um from the middle of their lane's registers, and the
# tree below each gate then spread over half the core. Each lane gate moves to the mean of its
# registers. The bank gates already stand in their channel beside their 128 read registers, and
# moved there they left a read-clock buffer that the legalizer could not place (DPL-0036).
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] <= 256} continue
  lassign [$inst getLocation] old_x old_y
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  puts [format "Clock gate %s: %d registers, moved %.1f um" [$inst getName] [llength $xs] \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]]
}

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets

# Clock port buffer
# The port's driver reached the root buffer in the middle of the core over a 100 um wire, which gave
# 83 ps of slew at the root in run 9. A buffer beside the port drives that wire now.
set dbu [$block getDbUnitsPerMicron]
set port [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
insert_buffer -net core_clk -buffer_cell $clock_buffer -buffer_name core_clk_port_buffer \
  -location [list [expr {[$port xMin] / double($dbu)}] [expr {[$port yMin] / double($dbu) - 3}]]

# Registers on trunk nets
# The tree builder hangs a few registers straight on a net that also feeds clock buffers, and those
# run a whole level early (45 ps at SS in run 9). Each moves to the nearest leaf below that net.
proc register_sink {iterm} {
  regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]
}
proc leaves_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set registers 0
        set buffers 0
        foreach load [$output getITerms] {
          if {![$load isInputSignal]} continue
          if {[register_sink $load]} { incr registers }
          if {[string match BUF* [[[$load getInst] getMaster] getName]]} { incr buffers }
        }
        if {$registers && !$buffers} { lappend found $inst } else { lappend next $output }
      }
    }
    set nets $next
  }
  return $found
}
set trunk_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[register_sink $iterm]} { lappend registers $iterm }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
  }
  if {![llength $registers] || !$buffers} continue
  set leaves_here [leaves_below $net]
  if {![llength $leaves_here]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves_here {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $leaf $distance] }
    }
    $iterm disconnect
    $iterm connect [[[lindex $nearest 0] findITerm Y] getNet]
    incr trunk_registers
  }
}
puts "Clock trunks: $trunk_registers registers moved to a leaf"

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
# Each SRAM is clocked 30 ps after the late mean of the registers at SS (specification, "Clock trees").
# In run 9 one buffer beside a leaf drove a 54 to 88 um wire to each SRAM's clock pin, which gave
# 162 ps of slew at the pin and offsets from +38 to +77 ps. Now a chain of clock buffers at most
# 45 um apart runs from beside the nearest leaf of ungated registers to a buffer beside the clock
# pin, and we pick the level of the tree that feeds the chain so that the SRAM lands nearest the target.
set chain_step [expr {45 * $dbu}]
set core [$block getCoreArea]
# The write selects crowd the channel beside the SRAM's data and clock pins, and a buffer there, 3 or
# 12 um from the core's edge, left a cell that the legalizer could not place (DPL-0017). So the chain
# ends 30 um along the channel from the pin, and one wire runs on to the pin.
set pin_reach [expr {30 * $dbu}]

proc chain_points {from_x from_y to_x to_y} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / double($::chain_step))))}]
  set points {}
  for {set i 0} {$i <= $count} {incr i} {
    set run [expr {$length * $i / double($count)}]
    set across [expr {abs($to_x - $from_x)}]
    if {$run <= $across} {
      lappend points [list [expr {round($from_x + ($to_x > $from_x ? $run : -$run))}] $from_y]
    } else {
      set rest [expr {$run - $across}]
      lappend points [list $to_x [expr {round($from_y + ($to_y > $from_y ? $rest : -$rest))}]]
    }
  }
  return $points
}

# Candidate feeds from the leaf's own net upwards, latest first
proc feeds_above {leaf_buffer} {
  set feeds [list [[$leaf_buffer findITerm Y] getNet]]
  set net [[$leaf_buffer findITerm A] getNet]
  while {$net ne "NULL" && [llength $feeds] < 6} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    lappend feeds $net
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $feeds
}

# A chain starts beside the buffer that drives its feed, so that the feed net takes one more input
# and no long wire. Started beside the leaf and fed from higher up, the chains hung 100 um of wire
# on a trunk net in a trial and made the registers below that net up to 80 ps late.
proc build_chain {sram name feed end_x end_y} {
  set old [sram_chain $sram]
  set old_nets [lmap buffer $old { [$buffer findITerm Y] getNet }]
  foreach buffer $old { odb::dbInst_destroy $buffer }
  foreach net $old_nets { odb::dbNet_destroy $net }
  lassign [[[$feed getFirstOutput] getInst] getLocation] x y
  set net $feed
  set step 0
  foreach point [chain_points $x $y $end_x $end_y] {
    set net [new_clock_buffer ${name}_$step {*}$point $net]
    incr step
  }
  [$sram findITerm clk] connect $net
  return $step
}

# Long clock nets
# In run 11 one buffer of the tree's fifth level drove 16 leaf buffers, 14 of them 40 to 76 um away at
# the south edge. That gave 113 ps of slew at their inputs after routing and made their 130 registers
# 50 ps late. A repeater halfway mended the slew in a trial but left them as late, since it added a
# stage. So the far half of any clock net that reads over 70 ps here comes off it onto a chain of
# clock buffers like an SRAM's, fed from the level of the tree that brings its registers nearest their
# target. A net that carries a quarter of the registers or more stays, since it sets the mean.
# A group's target is the offset from the late mean that it had as built, brought within 20 ps of
# the mean. Late captures on the lanes' operand paths are setup margin that the tree stage's repair
# counts on, and a trial that pulled a lane's group to the mean lost 10 ps of setup at global route.
# 20 ps either side keeps within the 50 ps skew budget.
set long_net_slew 70.0
set group_reach 20.0

proc clock_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc registers_below {iterms} {
  set found {}
  while {[llength $iterms]} {
    set next {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
      if {$output ne "NULL" && [$output getNet] eq "NULL"} continue
      if {$output eq "NULL"} {
        if {[[$inst getMaster] getName] ne $::sram_master} { lappend found [clock_pin $iterm] }
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { lappend next $load }
      }
    }
    set iterms $next
  }
  return $found
}

proc build_group_chain {key} {
  global groups
  set group [dict get $groups $key]
  foreach iterm [dict get $group loads] { $iterm disconnect }
  foreach buffer [dict get $group buffers] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set feed [lindex [dict get $group feeds] [dict get $group level]]
  lassign [[[$feed getFirstOutput] getInst] getLocation] x y
  set net $feed
  set buffers {}
  set step 0
  foreach point [chain_points $x $y [dict get $group end_x] [dict get $group end_y]] {
    set net [new_clock_buffer clock_group_${key}_[dict get $group build]_$step {*}$point $net]
    lappend buffers [[$net getFirstOutput] getInst]
    incr step
  }
  foreach iterm [dict get $group loads] { $iterm connect $net }
  dict set groups $key buffers $buffers
  dict set groups $key build [expr {[dict get $group build] + 1}]
}

estimate_parasitics -placement
sta::find_timing -full_update
set register_count [llength [all_registers -rise_clock core_clk -clock_pins]]
set groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} continue
  set source [$driver getInst]
  lassign [$source getLocation] x y
  set worst 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [get_property [clock_pin $iterm] slew_max])}]
    lassign [[$iterm getInst] getLocation] load_x load_y
    lappend loads [list $iterm [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y]
  }
  if {$worst <= $long_net_slew || [llength $loads] < 2} continue
  set reach [expr {[tcl::mathfunc::max {*}[lmap load $loads { lindex $load 1 }]] / 2.0}]
  set far [lmap load $loads { if {[lindex $load 1] <= $reach} continue; set load }]
  set registers [registers_below [lmap load $far { lindex $load 0 }]]
  if {![llength $registers] || [llength $registers] * 4 >= $register_count} continue
  set key [dict size $groups]
  set feeds [feeds_above $source]
  dict set groups $key [dict create \
    loads [lmap load $far { lindex $load 0 }] registers $registers buffers {} build 0 \
    feeds $feeds level [expr {min(1, [llength $feeds] - 1)}] tried {} \
    end_x [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]))}] \
    end_y [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 3 }]] / double([llength $far]))}]]
  puts [format "Long clock net %s: %.1f ps, %d of %d loads beyond %.1f um and %d registers to clock group %d" \
    [$net getName] $worst [llength $far] [llength $loads] [expr {$reach / $dbu}] [llength $registers] $key]
}
set mean [register_late_mean]
dict for {key group} $groups {
  set offset [expr {[register_late_mean [dict get $group registers]] - $mean}]
  dict set groups $key target [expr {max(-$group_reach, min($group_reach, $offset))}]
  puts [format "Clock group %d: %+.1f ps from the register mean as built, target %+.1f ps" $key $offset \
    [dict get $groups $key target]]
  build_group_chain $key
}

# Each round moves every group that is more than 10 ps off its target one level towards it, and the
# level that came nearest stands at the end.
for {set round 1} {$round <= 5 && [dict size $groups]} {incr round} {
  estimate_parasitics -placement
  sta::find_timing -full_update
  set mean [register_late_mean]
  set moved 0
  dict for {key group} $groups {
    set level [dict get $group level]
    set offset [expr {[register_late_mean [dict get $group registers]] - $mean}]
    set error [expr {$offset - [dict get $group target]}]
    dict set groups $key tried $level $error
    puts [format "Clock group round %d: group %d at level %d, %+.1f ps from the register mean" $round $key $level $offset]
    set next [expr {$error > 0 ? $level + 1 : $level - 1}]
    if {abs($error) > 10 && $next >= 0 && $next < [llength [dict get $group feeds]] && ![dict exists $group tried $next]} {
      dict set groups $key level $next
      build_group_chain $key
      incr moved
    }
  }
  if {!$moved} break
}
dict for {key group} $groups {
  set tried [dict get $group tried]
  set best [lindex [lsort -real -index 1 [lmap {level error} $tried { list $level [expr {abs($error)}] }]] 0 0]
  if {$best != [dict get $group level]} {
    dict set groups $key level $best
    build_group_chain $key
  }
  puts [format "Clock group %d: fed at level %d, %d buffers" $key $best [llength [dict get $groups $key buffers]]]
}

# A level moves a group by 30 to 60 ps, so the chain buffers then change flavour towards the target
# as the SRAM chains do, one buffer a round.
for {set round 0} {$round < 8 && [dict size $groups]} {incr round} {
  estimate_parasitics -placement
  sta::find_timing -full_update
  set mean [register_late_mean]
  set plan {}
  dict for {key group} $groups {
    set error [expr {[register_late_mean [dict get $group registers]] - $mean - [dict get $group target]}]
    if {abs($error) <= $sram_tolerance} continue
    set step [expr {$error > 0 ? -1 : 1}]
    foreach buffer [dict get $group buffers] {
      regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$buffer getMaster] getName] -> cell flavour
      set index [expr {[lsearch $chain_flavours $flavour] + $step}]
      if {$index < 0 || $index >= [llength $chain_flavours]} continue
      lappend plan $buffer [[ord::get_db] findMaster ${cell}_ASAP7_75t_[lindex $chain_flavours $index]]
      break
    }
  }
  if {![llength $plan]} break
  foreach {buffer master} $plan { $buffer swapMaster $master }
}
estimate_parasitics -placement
sta::find_timing -full_update
set mean [register_late_mean]
dict for {key group} $groups {
  puts [format "Clock group %d: %+.1f ps from the register mean, target %+.1f ps, buffers %s" $key \
    [expr {[register_late_mean [dict get $group registers]] - $mean}] [dict get $group target] \
    [lmap buffer [dict get $group buffers] { regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] {} }]]
}

set sram_chains {}
set index 0
foreach sram $srams {
  set port [dict get $sram_clocks [$sram getName]]
  set pin [[$sram findITerm clk] getBBox]
  set nearest ""
  foreach leaf [dict get $leaves $port] {
    lassign $leaf leaf_buffer x y gated
    set parent [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
    if {$gated || [string match clock_group_* [$parent getName]]} continue
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $leaf_buffer $distance $x $y] }
  }
  lassign $nearest leaf_buffer distance x y

  # The pin faces the channel, so the last buffer stands in the channel beside it.
  set macro [$sram getBBox]
  set side [expr {[$pin xMin] <= [$macro xMin] + $dbu ? -1 : 1}]
  set end_x [expr {[$pin xMin] + $side * 2 * $dbu}]
  set end_y [expr {min(max([$pin yMin], [$macro yMin] + $pin_reach), [$macro yMax] - $pin_reach)}]

  set feeds [feeds_above $leaf_buffer]
  set level [expr {min(3, [llength $feeds] - 1)}]
  set count [build_chain $sram sram_clock_${index}_0 [lindex $feeds $level] $end_x $end_y]
  dict set sram_chains [$sram getName] [list $index $feeds $level {} $end_x $end_y]
  puts [format "SRAM %s: %d clock buffers from level %d above the leaf buffer %s, %.1f um from its clock pin" \
    [$sram getName] $count $level [$leaf_buffer getName] [expr {$distance / double($dbu)}]]
  incr index
}
legalize

set ::clock_tree_built 1

# Each round moves every SRAM that is more than 10 ps off one level towards the target, and the
# level that came nearest stands at the end.
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  sta::find_timing -full_update
  set mean [register_late_mean]
  set moved 0
  foreach sram $srams {
    lassign [dict get $sram_chains [$sram getName]] index feeds level tried end_x end_y
    set offset [expr {[sram_clock_arrival $sram] - $mean}]
    dict set tried $level $offset
    puts [format "SRAM clock round %d: %s at level %d, %+.1f ps from the register mean" $round [$sram getName] $level $offset]
    set next [expr {$offset > $sram_offset ? $level + 1 : $level - 1}]
    if {abs($offset - $sram_offset) > 10 && $next >= 0 && $next < [llength $feeds] && ![dict exists $tried $next]} {
      set level $next
      build_chain $sram sram_clock_${index}_$round [lindex $feeds $level] $end_x $end_y
      incr moved
    }
    dict set sram_chains [$sram getName] [list $index $feeds $level $tried $end_x $end_y]
  }
  if {!$moved} break
  legalize
}
set moved 0
foreach sram $srams {
  lassign [dict get $sram_chains [$sram getName]] index feeds level tried end_x end_y
  set best $level
  if {[dict exists $tried $level]} {
    set best [lindex [lsort -real -index 1 [lmap {candidate offset} $tried { list $candidate [expr {abs($offset - $sram_offset)}] }]] 0 0]
  }
  if {$best != $level} {
    build_chain $sram sram_clock_${index}_best [lindex $feeds $best] $end_x $end_y
    incr moved
  }
  puts [format "SRAM clock: %s fed at level %d" [$sram getName] $best]
}
if {$moved} { legalize }
estimate_parasitics -placement
tune_sram_clocks {estimate_parasitics -placement}

# Clock balance
# Paths between the two clocks are single-cycle paths, so cfg_clk's short tree gets buffers at its
# root until its registers' mean arrival matches core_clk's at the slow corner.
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
report_stage

write_db $build_dir/cts.odb
