# Global placement

source flow/settings.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/scan.odb
# Constraints, failing on any that match nothing
sta::redirect_string_begin
read_sdc $flow_sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
  puts "Placement check: a constraint matches nothing"
  exit 1
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Channel fences
# Each pair's channel holds the R1 registers, their clock gates and the write selects beside the SRAM pins.
# Left free, the placer pulls R1 to the crossbar and the long wire moves into the SRAM's read path.
set block [ord::get_db_block]
set members {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} continue
  regexp $bank_index_pattern [$sram getName] -> bank
  set corner [lindex [dict get $bank_places $bank] 0]
  dict lappend pair_boxes $corner [$sram getBBox]

  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram} continue
      if {[string match wd_in* $pin] && [$other isOutputSignal]} { dict lappend members $corner $inst }
      if {![string match rd_out* $pin]} continue
      dict lappend members $corner $inst
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [[$clock getNet] getFirstOutput] ne "NULL"} {
        dict lappend members $corner [[[$clock getNet] getFirstOutput] getInst]
      }
    }
  }
}

set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
dict for {corner boxes} $pair_boxes {
  lassign $boxes left right
  if {[$left xMin] > [$right xMin]} { lassign $boxes right left }
  set region [odb::dbRegion_create $block channel_$corner]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$left xMax] + $halo}] [$left yMin] [expr {[$right xMin] - $halo}] [$left yMax]
  set group [odb::dbGroup_create $region channel_$corner]
  # Members go in by name. Sorted as object handles they followed the memory addresses of the
  # session, and the group's order, and with it the layout after placement, changed from run to run.
  foreach name [lsort -unique [lmap inst [dict get $members $corner] { $inst getName }]] {
    $group addInst [$block findInst $name]
  }
  puts "Channel $corner: [llength [$group getInsts]] cells"
}

global_placement -timing_driven -routability_driven -density $place_density

global_connect

estimate_parasitics -placement
report_tns
report_wns

# Placement checks
# An endpoint that check_setup calls unconstrained passes only when a path exception (the reset
# pins' set_max_delay) still gives it a finite required time.
set failures 0

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
foreach line [split $setup_messages "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set paths [find_timing_paths -to [get_pins $name] -path_delay max]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
    puts "Placement check: unconstrained endpoint $name"
    incr failures
  }
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
  lassign $box x0 y0 x1 y1
  if {![$inst isPlaced] || $x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]
      || $x0 % $grid || $y0 % $grid} {
    puts "Placement check: macro [$inst getName] is unplaced, outside the die or off the grid"
    incr failures
  }
  foreach other $macros {
    lassign [lindex $other 1] u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      puts "Placement check: macros [$inst getName] and [lindex $other 0] overlap"
      incr failures
    }
  }
  lappend macros [list [$inst getName] $box]
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "Placement check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "Placement check: $failures failures"
  exit 1
}
puts "Placement check: constraints, endpoints, [llength $macros] macros and supplies pass"

write_db $build_dir/global_place.odb
