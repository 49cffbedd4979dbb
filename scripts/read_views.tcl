# Read-back of the hand-off views

set design sce
set corners {SS FF}
set view_dir $::env(VIEW_DIR)
set check_dir $view_dir/check
file mkdir $check_dir
set side [expr {[info exists ::env(READ_SIDE)] ? $::env(READ_SIDE) : "views"}]

# With VIEW_PLAIN=1 the block's side leaves out the port drivers and the derates, as the models do,
# and its figures should then equal the models' at every input.
set plain [expr {[info exists ::env(VIEW_PLAIN)] && [string is true -strict $::env(VIEW_PLAIN)]}]
set block_name [expr {$plain ? "block_plain" : "block"}]

source flow/text.tcl

# Whole commands of an SDC file, a command that runs over several lines as one
proc sdc_commands {path} {
  set commands {}
  set command {}
  foreach line [split [read_text $path] \n] {
    append command $line
    if {[info complete $command]} {
      lappend commands $command
      set command {}
    } else {
      append command \n
    }
  }
  return $commands
}

proc bus_name {bit} {
  regsub {\[\d+\]$} $bit {} name
  return $name
}

proc ps {time} { sta::time_sta_ui $time }

# Timed path ends from or to a port, each with its launching and capturing clock
proc path_ends {args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} continue
    lappend found [list $path_end [lindex [[$path_end path] tag] 3] [get_name [$path_end target_clk]]]
  }
  return $found
}

# Port figures, the way write_timing_model forms its arcs: an input's setup and hold against the
# clock edge at the clock port, and an output's arrival after that edge. We take only paths that
# one clock launches and captures, so that both edges fall at time zero or one period apart. The
# clocks of the other paths are kept in crossed, for a pass against those clocks.
proc input_figures {port args} {
  set figures {}
  foreach side {max min} figure {setup hold} {
    foreach found [path_ends -from $port -path_delay $side {*}$args] {
      lassign $found path_end launch capture
      if {![$path_end is_check]} continue
      if {$launch ne $capture} {
        dict set ::crossed [get_full_name $port] $capture 1
        continue
      }
      set data [ps [$path_end data_arrival_time]]
      set clock [ps [$path_end target_clk_delay]]
      set margin [ps [$path_end margin]]
      set value [expr {$side eq "max" ? $data + $margin - $clock : $clock + $margin - $data}]
      if {![dict exists $figures $figure] || $value > [dict get $figures $figure]} { dict set figures $figure $value }
    }
  }
  return $figures
}

proc output_figures {port args} {
  set figures {}
  foreach side {max min} figure {late early} pick {max min} {
    foreach found [path_ends -to $port -path_delay $side {*}$args] {
      lassign $found path_end launch capture
      if {$launch ne $capture} {
        dict set ::crossed [get_full_name $port] $launch 1
        continue
      }
      set value [ps [$path_end data_arrival_time]]
      if {[dict exists $figures $figure]} { set value [tcl::mathfunc::$pick $value [dict get $figures $figure]] }
      dict set figures $figure $value
    }
  }
  return $figures
}

# Both figures of a port over the passes against each of its clocks
proc port_figures {port direction clocks args} {
  set figures {}
  foreach clock $clocks {
    set_${direction}_delay 0 -clock $clock [get_ports $port]
    dict for {figure value} [${direction}_figures [get_ports $port] {*}$args] {
      if {[dict exists $figures $figure]} {
        set value [tcl::mathfunc::[expr {$figure eq "early" ? "min" : "max"}] $value [dict get $figures $figure]]
      }
      dict set figures $figure $value
    }
  }
  return $figures
}

# Block side, the final layout at one corner
# The budgets of the func view are put to zero against the same clocks, so that every figure
# counts from the clock edge at the port, as the model's arcs do.
if {$side eq "block"} {
  source flow/settings.tcl
  if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
  set corner $::env(VIEW_CORNER)

  set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
  source $platform_dir/liberty_suppressions.tcl
  foreach lib $corner_libs { read_liberty $lib }
  read_db $build_dir/final.odb
  read_spef $build_dir/final.spef
  set func_sdc $view_dir/$design.func.sdc
  if {$plain} {
    set func_sdc $check_dir/plain.func.sdc
    write_text $func_sdc [join [lsearch -all -inline -not -regexp [sdc_commands $view_dir/$design.func.sdc] \
      {^set_(driving_cell|timing_derate) }] \n]
  }
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]

  set port_clocks {}
  foreach command [sdc_commands $view_dir/$design.func.sdc] {
    if {![regexp {^set_(input|output)_delay -clock (\w+) -max \S+ (\[get_ports .+\])$} $command -> direction clock targets]} continue
    set ports [subst $targets]
    set_${direction}_delay 0 -clock $clock $ports
    foreach port $ports { dict set port_clocks [get_full_name $port] [list $direction $clock] }
  }
  if {![dict size $port_clocks]} { error "the func view budgets no port" }

  set crossed {}
  set figures {}
  dict for {port found} $port_clocks {
    lassign $found direction clock
    dict set figures $port [${direction}_figures [get_ports $port]]
  }
  dict for {port clocks} $crossed {
    lassign [dict get $port_clocks $port] direction
    set more [port_figures $port $direction [dict keys $clocks]]
    dict for {figure value} $more {
      if {[dict exists $figures $port $figure]} {
        set value [tcl::mathfunc::[expr {$figure eq "early" ? "min" : "max"}] $value [dict get $figures $port $figure]]
      }
      dict set figures $port $figure $value
    }
  }
  set figures [dict filter $figures value ?*]
  write_text $check_dir/${block_name}_$corner.tcl "$figures\n"
  puts "Block $corner: figures for [dict size $figures] of [dict size $port_clocks] ports,\
    [dict size $crossed] of them also against another clock"
  exit
}

# Views side, in a session that knows only the views and the platform's technology
set failed 0
proc fail {message} {
  incr ::failed
  puts "FAIL $message"
}

# Ports of the block, from the hand-off netlist
set netlist [read_text $view_dir/$design.v]
set header [string range $netlist 0 [string first "\n wire " $netlist]]
set ports {}
foreach {-> direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $header] {
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} { dict set ports "$name\[$bit\]" $direction }
}
if {![dict size $ports]} { error "no ports in $view_dir/$design.v" }

# Outputs tied off in the netlist, through buffers and inverters, have no arc to check.
set constant_nets {}
foreach {-> net} [regexp -all -inline {\sTIE(?:LO|HI)x\w+ \S+ \(\.[HL]\(([^)]+)\)\);} $netlist] {
  dict set constant_nets [string trim $net] 1
}
set stages [regexp -all -inline {\s(?:BUF|INV)\w+ \S+ \(\.A\(([^)]+)\),\s*\.Y\(([^)]+)\)\);} $netlist]
set grown 1
while {$grown} {
  set grown 0
  foreach {-> from to} $stages {
    set from [string trim $from]
    set to [string trim $to]
    if {[dict exists $constant_nets $from] && ![dict exists $constant_nets $to]} {
      dict set constant_nets $to 1
      set grown 1
    }
  }
}
unset netlist

# Inputs that the func view holds by case analysis have no arc either.
set held {}
foreach command [sdc_commands $view_dir/$design.func.sdc] {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]$} $command -> targets]} {
    foreach port $targets { dict set held $port 1 }
  }
  regexp {^set_load (\S+) \[all_outputs\]$} $command -> output_load
}
if {![info exists output_load]} { error "the func view sets no output load" }

# Abstract
set lef $view_dir/$design.lef
if {[info exists ::env(VIEW_DROP_PIN)]} {
  set dropped $::env(VIEW_DROP_PIN)
  set abstract [read_text $lef]
  if {![regsub "\n  PIN [string map {[ \\[ ] \\]} $dropped]\n.*?\n  END [string map {[ \\[ ] \\]} $dropped]\n" $abstract "\n" abstract]} {
    error "$lef has no pin $dropped to take out"
  }
  set lef $check_dir/${design}_without_pin.lef
  write_text $lef $abstract
  puts "Abstract without $dropped: $lef"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef

# Timing models
define_corners {*}$corners
foreach corner $corners { read_liberty -corner $corner $view_dir/${design}_$corner.lib }

# One-instance top
set top "module ${design}_top ([join [lsort -unique [lmap port [dict keys $ports] { bus_name $port }]] {, }]);\n"
set buses {}
set bus_bits {}
dict for {port direction} $ports {
  dict set buses [bus_name $port] $direction
  if {[regexp {\[(\d+)\]$} $port -> bit]} { dict lappend bus_bits [bus_name $port] $bit }
}
dict for {name direction} $buses {
  set range ""
  if {[dict exists $bus_bits $name]} {
    set bits [dict get $bus_bits $name]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  append top "  $direction $range$name;\n"
}
append top "  $design u_$design ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);\nendmodule\n"
write_text $check_dir/${design}_top.v $top
read_verilog $check_dir/${design}_top.v
link_design ${design}_top

# Pins, directions and arcs
set master [[ord::get_db] findMaster $design]
set width [$master getWidth]
set height [$master getHeight]
set lef_directions {input INPUT output OUTPUT inout INOUT}
set lib_cells [dict create]
foreach corner $corners { dict set lib_cells $corner [get_lib_cells ${design}_$corner/$design] }

# Ports of each arc, per corner
set arc_ports {}
set port_clock {}
foreach corner $corners {
  foreach arc_set [[dict get $lib_cells $corner] timing_arc_sets] {
    set arc_ports_of_set [lmap end [list [$arc_set from] [$arc_set to]] { if {$end eq "NULL"} continue; $end name }]
    foreach port $arc_ports_of_set { dict set arc_ports $corner $port 1 }
    if {[$arc_set role] in {setup hold {Reg Clk to Q}}} { dict set port_clock {*}[lreverse $arc_ports_of_set] 1 }
  }
}

set pins {}
set without_arcs {}
dict for {port direction} $ports {
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    fail "$port has no pin in the abstract"
  } else {
    if {[$mterm getIoType] ne [dict get $lef_directions $direction]} {
      fail "$port is $direction in the netlist and [$mterm getIoType] in the abstract"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        set edges {}
        if {[$box xMin] == 0} { lappend edges west }
        if {[$box xMax] == $width} { lappend edges east }
        if {[$box yMin] == 0} { lappend edges south }
        if {[$box yMax] == $height} { lappend edges north }
        if {$layer ni {M4 M5 M6} || [llength $edges] != 1} {
          fail "$port has a shape on $layer at [expr {[llength $edges] ? $edges : "no edge"}]"
        }
        dict set pins [bus_name $port] layers $layer 1
        foreach edge $edges { dict set pins [bus_name $port] edges $edge 1 }
      }
    }
    if {!$shapes} { fail "$port has no shape in the abstract" }
  }
  foreach corner $corners {
    set lib_port [[dict get $lib_cells $corner] find_liberty_port $port]
    if {$lib_port eq "NULL"} {
      fail "$port has no pin in the $corner model"
      continue
    }
    if {[sta::liberty_port_direction $lib_port] ne $direction} {
      fail "$port is $direction in the netlist and [sta::liberty_port_direction $lib_port] in the $corner model"
    }
    if {[dict exists $arc_ports $corner $port]} continue
    if {$direction eq "input" && [dict exists $held $port]} {
      dict set without_arcs $port "held by case analysis in func mode"
    } elseif {$direction eq "output" && [dict exists $constant_nets $port]} {
      dict set without_arcs $port "tied to a constant"
    } else {
      fail "$port has no timing arc in the $corner model"
    }
  }
}

# Nothing in the views beyond the netlist's ports, and the supplies as supplies on M7
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[dict exists $ports $name]} continue
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    set layers [lsort -unique [concat {*}[lmap mpin [$mterm getMPins] {
      lmap box [$mpin getGeometry] { [$box getTechLayer] getName }
    }]]]
    if {$layers ne "M7"} { fail "supply $name is on [expr {[llength $layers] ? $layers : "no layer"}], not on M7 alone" }
    continue
  }
  fail "the abstract has a pin $name that the netlist lacks"
}
foreach corner $corners {
  set iterator [[dict get $lib_cells $corner] liberty_port_iterator]
  while {[$iterator has_next]} {
    set lib_port [$iterator next]
    set name [$lib_port name]
    if {[$lib_port is_bus]} continue
    if {[$lib_port is_pwr_gnd]} {
      if {![dict exists $supplies $name]} { fail "the $corner model has a supply $name that the abstract lacks" }
      continue
    }
    if {![dict exists $ports $name]} { fail "the $corner model has a pin $name that the netlist lacks" }
  }
  $iterator finish
}

puts "Ports without arcs, as expected:"
dict for {port reason} $without_arcs { puts "  $port, $reason" }
puts "Pins by port:"
dict for {name found} $pins {
  puts [format "  %-14s %-6s %s" $name [join [dict keys [dict get $found edges]] ,] [join [lsort [dict keys [dict get $found layers]]] ,]]
}

# Port figures of the models, with every budget at zero against each clock that the arcs name
# The figures do not depend on the period, so each clock gets a plain one.
foreach clock [lsort -unique [concat {*}[lmap clocks [dict values $port_clock] { dict keys $clocks }]]] {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $output_load [all_outputs]

proc worst {figures figure pick} {
  set values [lmap found $figures { if {![dict exists $found $figure]} continue; dict get $found $figure }]
  expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : ""}
}

proc cell {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }

proc gap {model block} { expr {$model eq "" || $block eq "" ? "-" : [format %+.1f [expr {$model - $block}]]} }

set input_rows {}
set output_rows {}
foreach corner $corners {
  set block_figures $check_dir/${block_name}_$corner.tcl
  if {![file exists $block_figures]} {
    fail "no block figures at $corner in $block_figures, from READ_SIDE=block"
    continue
  }
  set block [read_text $block_figures]
  set model {}
  dict for {port direction} $ports {
    if {![dict exists $port_clock $port]} continue
    set found [port_figures $port $direction [dict keys [dict get $port_clock $port]] -scenes $corner]
    if {![dict size $found]} {
      fail "$port has arcs but no timed path at $corner"
      continue
    }
    dict lappend model [bus_name $port] $found
  }
  set blocks {}
  dict for {port found} $block { dict lappend blocks [bus_name $port] $found }
  dict for {name found} $model {
    set mine [expr {[dict exists $blocks $name] ? [dict get $blocks $name] : {}}]
    if {[dict get $buses $name] eq "input"} {
      set setup [worst $found setup max]
      set hold [worst $found hold max]
      set block_setup [worst $mine setup max]
      set block_hold [worst $mine hold max]
      lappend input_rows [format "  %-14s %-3s %9s %9s %8s %9s %9s %8s" $name $corner \
        [cell $setup] [cell $block_setup] [gap $setup $block_setup] [cell $hold] [cell $block_hold] [gap $hold $block_hold]]
    } else {
      set late [worst $found late max]
      set early [worst $found early min]
      set block_late [worst $mine late max]
      set block_early [worst $mine early min]
      lappend output_rows [format "  %-14s %-3s %9s %9s %9s %8s %9s %8s" $name $corner \
        [cell $late] [cell $early] [cell $block_late] [gap $late $block_late] [cell $block_early] [gap $early $block_early]]
    }
  }
}
puts "Input port figures in ps, the model's against the final layout's[expr {$plain ? " without drivers and derates" : ""}],\
  clock edge at the clock port:"
puts [format "  %-14s %-3s %9s %9s %8s %9s %9s %8s" Port "" "setup" "block" "diff" "hold" "block" "diff"]
puts [join [lsort $input_rows] \n]
puts "Output port figures in ps, clock to output at $output_load fF:"
puts [format "  %-14s %-3s %9s %9s %9s %8s %9s %8s" Port "" "late" "early" "block" "diff" "block" "diff"]
puts [join [lsort $output_rows] \n]

if {$failed} {
  puts "Read-back FAIL: $failed [expr {$failed == 1 ? "problem" : "problems"}] in [dict size $ports] ports"
  exit 1
}
puts "Read-back PASS: [dict size $ports] ports, each with its pin in the abstract and its arcs in [join $corners " and "], [dict size $without_arcs] without arcs as expected"
exit 0
