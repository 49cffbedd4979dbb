# SRAM clock arrival, set by the threshold flavour of each SRAM's own clock buffers

# The specification's clock section sets each SRAM's clock 30 ps after the late mean of the core_clk
# registers at SS. A chain buffer of another flavour moves its SRAM by a few picoseconds with no
# new wire, so the tree stage and the ECO stage each bring every SRAM nearer. Global route only
# reports them, since repair_design stopped there with EST-0104 after a swap.
set sram_offset 30.0
set sram_tolerance 4.0
set chain_flavours {SL L R}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} { lappend found $inst }
  }
  return $found
}

# The SRAM's own buffers, from its clock pin back to the tree
proc sram_chain {sram} {
  set chain {}
  set net [[$sram findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sram_clock_* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc sram_clock_arrival {sram} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$sram getName]/clk] vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# Late mean of the core_clk registers
# The SRAM's arrival is its late one, so the registers' mean must be late too. The sign-off helper's
# mean lies midway between early and late arrivals, 18 ps lower at SS in run 11, and the SRAMs came
# out 6 ps after the registers where we meant 30.
proc register_late_mean {{pins {}}} {
  sta::find_timing
  if {![llength $pins]} {
    set pins [lmap pin [all_registers -rise_clock core_clk -clock_pins] {
      if {[string match *u_macro/clk [get_full_name $pin]]} continue
      set pin
    }]
  }
  set times {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} { lappend times [sta::time_sta_ui [$path arrival]] }
  }
  if {![llength $times]} { error "no core_clk register has a clock arrival" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc sram_clock_report {label} {
  set mean [register_late_mean]
  foreach sram [sram_instances] {
    puts [format "SRAM clock %s: %s %+.1f ps from the register mean, %d buffers %s" $label [$sram getName] \
      [expr {[sram_clock_arrival $sram] - $mean}] [llength [sram_chain $sram]] \
      [lmap buffer [sram_chain $sram] { regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] {} }]]
  }
}

# One chain buffer a round changes flavour towards the target, the one nearest the SRAM first.
# A swap drops the estimated parasitics of the cell's nets, which read 33 ps early in a trial, so
# a stage that estimates them names its estimate command to run after each round. Parasitics
# read from SPEF stay.
proc tune_sram_clocks {{estimate {}}} {
  sta::find_timing -full_update
  sram_clock_report before
  for {set round 0} {$round < 8} {incr round} {
    set mean [register_late_mean]
    set plan {}
    foreach sram [sram_instances] {
      set error [expr {[sram_clock_arrival $sram] - $mean - $::sram_offset}]
      if {abs($error) <= $::sram_tolerance} continue
      set step [expr {$error > 0 ? -1 : 1}]
      foreach buffer [sram_chain $sram] {
        regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$buffer getMaster] getName] -> cell flavour
        set index [expr {[lsearch $::chain_flavours $flavour] + $step}]
        if {$index < 0 || $index >= [llength $::chain_flavours]} continue
        lappend plan $buffer [[ord::get_db] findMaster ${cell}_ASAP7_75t_[lindex $::chain_flavours $index]]
        break
      }
    }
    if {![llength $plan]} break
    foreach {buffer master} $plan { $buffer swapMaster $master }
    if {[llength $estimate]} { {*}$estimate }
    sta::find_timing -full_update
  }
  sram_clock_report tuned
}
