# Clock insertion delay and skew on the final layout, one mode and corner a session

source flow/settings.tcl

set checked_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/final.spef"}]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# Paths between the clocks are single-cycle paths, so we hold the mean arrivals of their
# registers to within the core_clk setup uncertainty of each other.
set gap_limit 25.0
set sram_offset 30.0
set sram_tolerance 15.0

set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
source $platform_dir/liberty_suppressions.tcl
foreach lib $corner_libs { read_liberty $lib }
read_db $checked_db
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
sta::find_timing

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return {} }
  return [$path arrival]
}

proc summary {pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} { lappend times [sta::time_sta_ui $time] }
  }
  if {![llength $times]} { return {} }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $sorted 0] [lindex $sorted end] $mean]
}

set failed 0
set means {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set registers [all_registers -rise_clock $clock -clock_pins]
  set srams {}
  set flops {}
  foreach pin $registers {
    if {[string match *u_macro/clk [get_full_name $pin]]} { lappend srams $pin } else { lappend flops $pin }
  }
  set found [summary $flops]
  if {![llength $found]} {
    puts "FAIL $mode $corner $clock: no register clock pin has an arrival"
    incr failed
    continue
  }
  lassign $found count earliest latest mean
  dict set means $clock $mean
  puts [format "Clock %s %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $mode $corner $clock $count $earliest $latest $mean [expr {$latest - $earliest}]]
  if {[llength $srams]} {
    lassign [summary $srams] count earliest latest
    puts [format "Clock %s %s %s: %d SRAMs, insertion %.1f to %.1f ps, %+.1f ps from the register mean" \
      $mode $corner $clock $count $earliest $latest [expr {($earliest + $latest) / 2 - $mean}]]

    # The specification clocks every SRAM 30 ps after the register mean at SS, within 15 ps.
    if {$corner eq "SS"} {
      set low [expr {$earliest - $mean}]
      set high [expr {$latest - $mean}]
      set verdict [expr {$low >= $sram_offset - $sram_tolerance && $high <= $sram_offset + $sram_tolerance ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} { incr failed }
      puts [format "%s %s %s: SRAMs %+.1f to %+.1f ps from the register mean, target %+.0f +- %.0f ps" \
        $verdict $mode $corner $low $high $sram_offset $sram_tolerance]
    }
  }
}

if {[dict size $means] != 2} {
  puts "FAIL $mode $corner: expected core_clk and cfg_clk, found [dict keys $means]"
  incr failed
} else {
  set gap [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]
  set verdict [expr {abs($gap) <= $gap_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "%s %s %s: cfg_clk mean %+.1f ps from core_clk mean, limit %.0f ps" $verdict $mode $corner $gap $gap_limit]
}

# Clock-path transition
# We read the limit from the mode's own constraints, so that the report and the SDC agree.
# CLOCK_SLEW_LIMIT tightens it for a negative run of this check.
set source [open constraints/$mode.sdc]
set constraints [read $source]
close $source
if {![regexp -line {^set_max_transition\s+-clock_path\s+([0-9.]+)\s} $constraints -> slew_limit]} {
  puts "FAIL $mode $corner: constraints/$mode.sdc sets no clock-path transition limit"
  exit 1
}
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} { set slew_limit $::env(CLOCK_SLEW_LIMIT) }

# Every pin of both trees, from the clock ports down through buffers and clock gates to the
# clock pins of the registers, latches and SRAMs
set block [ord::get_db_block]
set tree_pins {}
set nets {}
foreach port {core_clk cfg_clk} { lappend nets [[$block findBTerm $port] getNet] }
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $tree_pins $name]} continue
    dict set tree_pins $name 1
    if {![$iterm isInputSignal]} continue
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} continue
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}

set worst 0.0
set worst_pin none
set over 0
set read 0
dict for {name unused} $tree_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "FAIL $mode $corner: clock pin $name not found in the timing graph"
    incr failed
    continue
  }
  set slew [get_property $pin slew_max]
  incr read
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $slew_limit} { incr over }
}
set verdict [expr {$over || !$read ? "FAIL" : "PASS"}]
if {$verdict eq "FAIL"} { incr failed }
puts [format "%s %s %s: clock slew %.1f ps worst over %d tree pins at %s, %d over the %.0f ps limit" \
  $verdict $mode $corner $worst $read $worst_pin $over $slew_limit]

exit [expr {$failed ? 1 : 0}]
