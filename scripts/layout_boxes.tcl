# Writes one line per placed instance (group, box in um) for the README's layout picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group sram
  } elseif {[$master isFiller] || [string match "TAP*" [$master getName]] || [string match "*DECAP*" [$master getName]]} {
    continue
  } elseif {[regexp {^g_lane\\?\[(\d)} $name]} {
    set group lane
  } elseif {[string match "u_reducer*" $name] || [string match "u_sum_tree*" $name]} {
    set group reducer
  } elseif {[string match "u_xbar*" $name] || [string match "u_fold_buffer*" $name]} {
    set group crossbar
  } elseif {[string match "g_bank*" $name]} {
    set group bank
  } elseif {[string match "u_unpack*" $name]} {
    set group stream
  } elseif {[string match "u_sequencer*" $name]} {
    set group sequencer
  } elseif {[string match "u_registers*" $name] || [string match "u_status*" $name]} {
    set group registers
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
