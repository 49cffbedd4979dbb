# Threshold swaps on a routed layout

# The three threshold flavours of a cell share one footprint and one set of pin shapes, so a swap
# needs no new wire and the routed parasitics stay valid. Registers, latches, clock gates and
# clock cells never change, since the port constraints take register clock pins as reference
# pins and the clock trees are balanced as built.
set flavour_order {SL L R}
set swap_setup_margin 5

# Cells on hold paths within 8 ps turn slower where setup allows. The die's flat timing reads our
# internal hold a few ps worse than the block alone, so we aim at 6 ps at FF and not at zero.
set swap_hold_margin 8
set hold_floor 10
set setup_floor 30

proc flavour_master {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> cell flavour]} { return "" }
  if {[[$inst getMaster] isSequential] || [string match ICG* $cell]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  set index [expr {[lsearch $::flavour_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavour_order]} { return "" }
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_[lindex $::flavour_order $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc output_slack {inst delay} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_$delay]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Faster where hold allows, slower where setup allows
proc swap_choice {inst step} {
  set master [flavour_master $inst $step]
  if {$master eq ""} { return "" }
  if {$step < 0 && [output_slack $inst min] < $::hold_floor} { return "" }
  if {$step > 0 && [output_slack $inst max] < $::setup_floor} { return "" }
  return $master
}

# OpenSTA crashed (signal 11 in findArrivalsSeed) when asked for a slack after a swap and before a
# full update, so a round decides every swap on one timing and only then makes them.
proc apply_swaps {plan} {
  dict for {name choice} $plan {
    lassign $choice inst master
    $inst swapMaster $master
  }
  sta::find_timing -full_update
  return [dict size $plan]
}

proc path_cells {delay margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} { dict set cells [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
  return [dict values $cells]
}

proc slew_drivers {} {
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
  return [dict values $drivers]
}

# Paths are gone once a cell changes, so each round collects its cells before it swaps any.
# After a swap, the incremental update left the worst slack at -460 ps where a full update gave
# -27.6 ps, so every round ends with a full one.
proc swap_rounds {} {
  set total 0
  for {set round 0} {$round < 10} {incr round} {
    set faster {}
    foreach inst [concat [path_cells max $::swap_setup_margin] [slew_drivers]] {
      set master [swap_choice $inst -1]
      if {$master ne ""} { dict set faster [$inst getName] [list $inst $master] }
    }
    set slower {}
    foreach inst [path_cells min $::swap_hold_margin] {
      if {[dict exists $faster [$inst getName]]} continue
      set master [swap_choice $inst 1]
      if {$master ne ""} { dict set slower [$inst getName] [list $inst $master] }
    }
    set changed [apply_swaps [dict merge $faster $slower]]
    puts [format "Swap round %d: %d cells faster, %d slower, setup %.1f ps, hold %.1f ps" $round \
      [dict size $faster] [dict size $slower] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    incr total $changed
    if {!$changed} break
  }
  puts "ECO swaps: $total"
  return $total
}

# Useful skew
# A leaf clock buffer's flavour moves every register on its net by a few picoseconds without a new
# wire. Where a register still misses setup, we make its capture leaf slower or its launch leaf
# faster, and the other way round for hold, if no register on that leaf loses the margin that the
# move takes from it.
set skew_setup_floor 20
set skew_hold_floor 12

proc leaf_buffer {register} {
  set clock [$register findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set buffer [$driver getInst]
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(SL|L|R)$} [[$buffer getMaster] getName]]} { return "" }
  return $buffer
}

proc pin_slack {inst direction delay} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_$delay]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# A later clock takes setup from the leaf's launches and hold from its captures, an earlier one the
# reverse.
proc leaf_allows {buffer step} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $buffer} continue
    if {$step > 0} {
      if {[pin_slack $sink output max] < $::skew_setup_floor || [pin_slack $sink input min] < $::skew_hold_floor} { return 0 }
    } else {
      if {[pin_slack $sink input max] < $::skew_setup_floor || [pin_slack $sink output min] < $::skew_hold_floor} { return 0 }
    }
  }
  return 1
}

proc leaf_choice {buffer step} {
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$buffer getMaster] getName] -> cell flavour
  set index [expr {[lsearch $::flavour_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavour_order]} { return "" }
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_[lindex $::flavour_order $index]]
  if {$master eq "NULL" || ![leaf_allows $buffer $step]} { return "" }
  return $master
}

proc skew_rounds {} {
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set moves {}
    foreach {delay later} {max 1 min -1} {
      foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        foreach {pin step} [list [get_property $path endpoint] $later [get_property $path startpoint] [expr {-$later}]] {
          set iterm [sta::sta_to_db_pin $pin]
          if {$iterm eq "NULL"} continue
          set buffer [leaf_buffer [$iterm getInst]]
          if {$buffer ne "" && ![dict exists $moves [$buffer getName]]} { dict set moves [$buffer getName] [list $buffer $step] }
        }
      }
    }
    set plan {}
    dict for {name move} $moves {
      lassign $move buffer step
      set master [leaf_choice $buffer $step]
      if {$master ne ""} { dict set plan $name [list $buffer $master] }
    }
    set changed [apply_swaps $plan]
    puts [format "Skew round %d: %d leaf buffers, setup %.1f ps, hold %.1f ps" $round $changed \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    incr total $changed
    if {!$changed} break
  }
  return $total
}

proc route_free_repair {} {
  swap_rounds
  skew_rounds
  swap_rounds
}
