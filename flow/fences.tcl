# Legalization inside the channel fences

# Cells on a clock net
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Cells that repair or the tree builder put between two SRAMs of a pair cannot be moved past the
# SRAMs by the legalizer, so every new cell standing in a channel joins that channel's fence first.
# Hold buffers on SRAM inputs are first placed on the SRAM's pins, over the SRAM itself, and the
# only room near them is the channel, so after repair cells over either SRAM of the pair join it too.
# Global placement also leaves ordinary logic over the SRAMs, which belongs outside, so the
# first legalization leaves that out.
# Clock buffers over an SRAM are legalized outside, next to the rest of their tree. The tree builder
# also puts buffers against an SRAM's edge, in its halo beside the channel. The halo has no site and
# the fence left them none nearer than 27 um (DPL-0036), so they join the channel. They are moved
# inside it first, since the fence's own pass could not place them from the halo (DPL-0017).
proc legalize {{over_srams 1}} {
  set block [ord::get_db_block]
  set beside [expr {round(2 * $::macro_halo * [$block getDbUnitsPerMicron])}]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
  }]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set reach [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach macro [expr {$over_srams ? $macros : {}}] {
      if {[$macro yMax] <= [$box yMin] || [$macro yMin] >= [$box yMax]} continue
      if {[$macro xMax] < [$box xMin] - $beside || [$macro xMin] > [$box xMax] + $beside} continue
      lassign $reach x1 y1 x2 y2
      set reach [list [expr {min($x1, [$macro xMin])}] $y1 [expr {max($x2, [$macro xMax])}] $y2]
    }
    lassign $reach x1 y1 x2 y2
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
      lassign [$inst getLocation] x y
      if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
      set in_channel [expr {$x >= [$box xMin] - $beside && $x < [$box xMax] + $beside}]
      if {!$in_channel && [clock_cell $inst]} continue
      set width [[$inst getMaster] getWidth]
      if {$in_channel && ($x < [$box xMin] || $x + $width > [$box xMax])} {
        $inst setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}] $y
      }
      $group addInst $inst
      incr joined
    }
    puts "Channel [$region getName]: [llength [$group getInsts]] cells, $joined joined"
  }
  detailed_placement
}
