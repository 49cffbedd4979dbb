# Legalization inside the channel fences

# Cells that repair or the tree builder put between two SRAMs of a pair cannot be moved past the
# SRAMs by the legalizer, so every new cell standing in a channel joins that channel's fence first.
proc legalize {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
    puts "Channel [$region getName]: [llength [$group getInsts]] cells, $joined joined"
  }
  detailed_placement
}
