# Hold buffers of a layout by the class of endpoint they protect, with that class's clock offset

source flow/settings.tcl
source flow/stage.tcl

set checked_db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$build_dir/final.spef"}]

read_libraries slow
read_db $checked_db
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
sta::find_timing

set block [ord::get_db_block]

proc clock_arrival {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin eq ""} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} { return [sta::time_sta_ui [$path arrival]] }
  }
  return {}
}

proc hold_cell {inst} {
  expr {[string match hold* [$inst getName]]}
}

# Upstream through other hold buffers to the driver of the chain
proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    if {![hold_cell $inst]} { return cell }
  }
}

# Downstream through buffers and logic, a few cells deep, to the pins that check hold
proc endpoints {inst} {
  set found {}
  set frontier [list $inst]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]]} { lappend found [list port {}] }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set sink [$load getInst]
          set master [$sink getMaster]
          if {[$master isBlock] || [$master isSequential]} {
            lappend found [list $load $sink]
          } else {
            lappend next $sink
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Mean of the late arrivals at the core_clk register clock pins, read the same way as each endpoint's
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set arrival [clock_arrival $inst]
  if {$arrival ne ""} { lappend arrivals $arrival }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set counts {}
set offsets {}
set total 0
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} continue
  incr total
  set ends [endpoints $inst]
  set class other
  set sinks {}
  foreach end $ends {
    lassign $end load sink
    if {$load eq "port"} {
      if {$class eq "other"} { set class "port outputs" }
      continue
    }
    lappend sinks $sink
    set name [$sink getName]
    if {[[$sink getMaster] isBlock]} {
      set class "SRAM inputs"
    } elseif {[[$load getMTerm] getName] eq "SI" && $class ni {"SRAM inputs"}} {
      set class "scan paths"
    } elseif {[string match {g_bank*read_data*} $name] && $class ni {"SRAM inputs" "scan paths"}} {
      set class "bank read registers"
    }
  }
  if {$class eq "other" && [chain_source $inst] eq "port"} { set class "port registers" }
  dict incr counts $class
  foreach sink $sinks {
    set arrival [clock_arrival $sink]
    if {$arrival ne ""} { dict lappend offsets $class [expr {$arrival - $mean}] }
  }
}

puts [format "Hold buffers: %d, core_clk register mean %.1f ps at SS" $total $mean]
foreach class {"SRAM inputs" "bank read registers" "port registers" "port outputs" "scan paths" other} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  if {[dict exists $offsets $class]} {
    set values [dict get $offsets $class]
    set offset [format "%+.1f ps" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  } else {
    set offset "none"
  }
  puts [format "Hold class %-20s %5d buffers, endpoint clock %s from the mean" $class $count $offset]
}
