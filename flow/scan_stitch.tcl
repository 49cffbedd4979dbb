# Scan chains by location

source flow/settings.tcl
source flow/fences.tcl
source flow/stage.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

open_stage placed.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 16
set lockup_cell DLLx1_ASAP7_75t_L
set port_buffer_cell BUFx2_ASAP7_75t_L
set band_height 2.0
set synchronizers {u_core_reset u_cfg_reset}

# Clock domain of a flop, by its clock port through buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
}
set domains [lsort -unique [lmap flop $flops { lindex $flop 3 }]]
if {[llength $domains] != 2 || "core_clk" ni $domains || "cfg_clk" ni $domains} {
  error "scan flops on clocks {$domains}, expected core_clk and cfg_clk"
}

# Chain lengths, balanced to within one flop
set flop_count [llength $flops]
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend lengths [expr {$flop_count / $chain_count + ($i < $flop_count % $chain_count)}]
}

# The cfg_clk flops all go to one chain, ahead of its core_clk flops, so only that chain
# crosses between the clocks. It is the chain whose strip holds their median x.
set config_flops [lmap flop $flops { if {[lindex $flop 3] ne "cfg_clk"} continue; set flop }]
set core_flops [lsort -integer -index 1 [lmap flop $flops { if {[lindex $flop 3] ne "core_clk"} continue; set flop }]]
set config_x [lindex [lsort -integer [lmap flop $config_flops { lindex $flop 1 }]] [expr {[llength $config_flops] / 2}]]
set all_x [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
set config_chain 0
set end 0
foreach length $lengths {
  incr end $length
  if {[lindex $all_x [expr {$end - 1}]] >= $config_x} break
  incr config_chain
}
if {[llength $config_flops] > [lindex $lengths $config_chain]} {
  error "[llength $config_flops] cfg_clk flops do not fit in one chain of [lindex $lengths $config_chain]"
}

# Serpentine through bands of the given height, north to south or south to north
proc serpentine {flops direction} {
  set band [expr {round($::band_height * $::dbu)}]
  set ordered {}
  set rows {}
  foreach flop $flops { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} { set keys [lreverse $keys] }
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} { set row [lreverse $row] }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }
  return $ordered
}

# Each chain leaves the north edge, runs down the west half of its strip and back up the east half.
# The cfg_clk chain runs down through its cfg_clk flops and up its whole strip.
set chains {}
set first 0
for {set i 0} {$i < $chain_count} {incr i} {
  set length [lindex $lengths $i]
  if {$i == $config_chain} {
    set core_length [expr {$length - [llength $config_flops]}]
    set strip [lrange $core_flops $first [expr {$first + $core_length - 1}]]
    incr first $core_length
    lappend chains [concat [serpentine $config_flops south] [serpentine $strip north]]
    continue
  }
  set strip [lrange $core_flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  lappend chains [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] south] \
    [serpentine [lrange $strip $half end] north]]
}

# Synchronizers
# A first stage must feed only its second stage, so the second stage follows it in the chain.
# It trades places with the flop that stood there, which keeps the chain lengths.
proc chain_place {chains name} {
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set p [lsearch -exact [lmap flop [lindex $chains $c] { [lindex $flop 0] getName }] $name]
    if {$p >= 0} { return [list $c $p] }
  }
  error "$name is in no chain"
}

foreach prefix $synchronizers {
  set stages [lsort -dictionary [lmap flop $flops {
    if {![string match $prefix.*_stage* [[lindex $flop 0] getName]]} continue
    [lindex $flop 0] getName
  }]]
  if {[llength $stages] != 2} { error "$prefix: found stages {$stages}" }
  lassign $stages first_stage second_stage
  lassign [chain_place $chains $first_stage] c p
  if {$p == [llength [lindex $chains $c]] - 1} {
    set chain [lindex $chains $c]
    lset chains $c [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
    incr p -1
  }
  lassign [chain_place $chains $second_stage] d q
  set displaced [lindex $chains $c [expr {$p + 1}]]
  set moved [lindex $chains $d $q]
  lset chains $c [expr {$p + 1}] $moved
  lset chains $d $q $displaced
}

# Stitching
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set lockups 0
set crossings {}
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %7s %8s  %s" chain flops lockups "first and last flop"]
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]

  # Scan input buffered at its pin
  set pin [[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox]
  set buffer [new_cell $port_buffer_cell scan_in_buffer_$i [$pin xMin] [expr {[$pin yMin] - 2 * $dbu}]]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$i\]"] getNet]
  set previous [odb::dbNet_create $block scan_in_$i]
  [$buffer findITerm Y] connect $previous

  set previous_flop ""
  set chain_lockups 0
  foreach flop $chain {
    lassign $flop inst x y domain
    if {$previous_flop ne "" && [lindex $previous_flop 3] ne $domain} {
      # Lockup latch, open while the launching clock is low
      lassign $previous_flop launcher launcher_x launcher_y
      set latch [new_cell $lockup_cell scan_lockup_$lockups \
        [expr {($x + $launcher_x) / 2}] [expr {($y + $launcher_y) / 2}]]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launcher findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_locked_$lockups]
      [$latch findITerm Q] connect $previous
      lappend crossings "chain $i: [lindex $previous_flop 3] to $domain"
      incr lockups
      incr chain_lockups
    }
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $inst QN]
    set previous_flop $flop
  }

  # Scan output through the port's existing buffer, which drove a constant until now
  set port_net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "scan_out\[$i\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  $input disconnect
  $input connect $previous

  puts $report [format "%-6d %7d %8d  %s %s" $i [llength $chain] $chain_lockups \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
close $report

# Ties that held SI low until now
set ties 0
foreach inst [$block getInsts] {
  if {![string match scan_tie_* [$inst getName]]} continue
  set net [[$inst findITerm [lindex $tie_low_cell 1]] getNet]
  if {[llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ties
}

set shortest [tcl::mathfunc::min {*}[lmap chain $chains { llength $chain }]]
set longest [tcl::mathfunc::max {*}[lmap chain $chains { llength $chain }]]
puts "Scan: $flop_count flops in $chain_count chains of $shortest to $longest, $lockups lockup latches\
  {$crossings}, [llength $config_flops] cfg_clk flops in chain $config_chain, $ties ties removed"

# Ties and long scan wires
# One tie cell of the placed netlist still drives constant register inputs and port buffers across
# the die, so each load gets a tie of its own.
repair_tie_fanout -separation 1 [join $tie_low_cell /]
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
global_connect
estimate_parasitics -placement
repair_design

legalize
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format end -group_path_count 10

write_db $build_dir/stitched.odb
