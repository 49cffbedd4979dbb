# Read-back of the hand-off views

set design sce
set corners {SS FF}
set view_dir $::env(VIEW_DIR)
set check_dir $view_dir/check
file mkdir $check_dir
set side [expr {[info exists ::env(READ_SIDE)] ? $::env(READ_SIDE) : "views"}]
if {$side ni {block model views}} { error "READ_SIDE is $side, not block, model or views" }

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
  read_sdc $view_dir/$design.func.sdc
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
  write_text $check_dir/block_$corner.tcl "$figures\n"
  puts "Block $corner: figures for [dict size $figures] of [dict size $port_clocks] ports,\
    [dict size $crossed] of them also against another clock"
  exit
}

# Views side, in a session that knows only the views and the platform's technology
# With READ_SIDE=model it reads the models as write_timing_model gave them, from the work folder, and
# writes their port figures for the calibration in flow/handoff.tcl.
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

# Inputs that the func view holds by case analysis have no arc either, and the resets, which it
# bounds by a maximum delay, have no budget to give the block a figure.
# The die's drivers and derates are the func view's driving cell, output load and global derates.
set held {}
set bounded {}
set die_commands {}
set derates {}
foreach command [sdc_commands $view_dir/$design.func.sdc] {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]$} $command -> targets]} {
    foreach port $targets { dict set held $port 1 }
  }
  if {[regexp {^set_max_delay .* -from \[get_ports \{?([^\]\}]+)\}?\]$} $command -> targets]} {
    foreach port $targets { dict set bounded $port 1 }
  }
  if {[regexp {^set_load (\S+) \[all_outputs\]$} $command -> output_load]} { lappend die_commands $command }
  if {[regexp {^set_driving_cell -lib_cell (\S+) .*\[all_inputs\]$} $command -> driver]} { lappend die_commands $command }
  if {[regexp {^set_timing_derate -(early|late) -(cell|net)_delay [0-9.]+$} $command -> analysis kind]} {
    lappend die_commands $command
    dict set derates $analysis $kind 1
  }
}
if {![info exists output_load]} { error "the func view sets no output load" }
if {![info exists driver]} { error "the func view sets no driving cell on all inputs" }
foreach analysis {early late} {
  foreach kind {cell net} {
    if {![dict exists $derates $analysis $kind]} { error "the func view sets no global $analysis $kind derate" }
  }
}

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

# Driving cells
# The platform's cells have no LEF in this session, which needs them only to drive the ports, so we
# keep the link from listing each of them as unusable.
define_corners {*}$corners
source $platform_dir/liberty_suppressions.tcl
suppress_message ORD 2056
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_*.lib.gz]
    if {[llength $found] != 1} { error "no single INVBUF $vt library at $corner in the platform" }
    read_liberty -corner $corner [lindex $found 0]
  }
}

# Timing models, one for late and one for early analysis at each corner
# With VIEW_SHORTEN=port the SS late model is read from a copy in which that port's late arcs, its
# clock to output or its setup, are 20 ps short. The comparison below must then fail at that port.
proc shorten_arcs {path port copy} {
  set model [read_text $path]
  set start [string first "\n    pin(\"$port\") \{\n" $model]
  if {$start < 0} { error "$path has no pin $port to shorten" }
  set end [string first "\n    \}\n" $model $start]
  set lines {}
  set shortened 0
  foreach line [split [string range $model $start $end] \n] {
    regexp {^\s+timing_type : (\w+);} $line -> type
    regexp {^\s+(\w+)\([^)]*\) \{$} $line -> group
    if {[regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail] && [info exists type]
        && ($type in {rising_edge falling_edge} && $group in {cell_rise cell_fall}
            || [string match setup_* $type] && $group in {rise_constraint fall_constraint})} {
      set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value - 20.0}] }] ,]$tail
      incr shortened
    }
    lappend lines $line
  }
  if {!$shortened} { error "$path has no late arc of $port to shorten" }
  write_text $copy [string replace $model $start $end [join $lines \n]]
  puts "Model with the late arcs of $port 20 ps short: $copy"
}

set models {}
foreach corner $corners {
  if {$side eq "model"} {
    read_liberty -corner $corner $view_dir/work/model_$corner.lib
    dict set models "$corner unmoved" [get_lib_cells ${design}_$corner/$design]
    continue
  }
  foreach analysis {late early} min_max {-max -min} {
    set path $view_dir/${design}_${corner}_$analysis.lib
    if {[info exists ::env(VIEW_SHORTEN)] && "$corner $analysis" eq "SS late"} {
      set copy $check_dir/${design}_${corner}_${analysis}_shortened.lib
      shorten_arcs $path $::env(VIEW_SHORTEN) $copy
      set path $copy
    }
    read_liberty -corner $corner $min_max $path
    dict set models "$corner $analysis" [get_lib_cells ${design}_${corner}_$analysis/$design]
  }
}
dict for {model lib_cell} $models {
  if {[llength $lib_cell] != 1} { error "the $model model has no cell $design" }
}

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

# Ports of each arc, per model
set arc_ports {}
set port_clock {}
dict for {model lib_cell} $models {
  foreach arc_set [$lib_cell timing_arc_sets] {
    set arc_ports_of_set [lmap end [list [$arc_set from] [$arc_set to]] { if {$end eq "NULL"} continue; $end name }]
    foreach port $arc_ports_of_set { dict set arc_ports $model $port 1 }
    if {[$arc_set role] in {setup hold {Reg Clk to Q}}} { dict set port_clock {*}[lreverse $arc_ports_of_set] 1 }
  }
}

# Pins, directions and arcs
set without_arcs {}
if {$side eq "views"} {
  set master [[ord::get_db] findMaster $design]
  set width [$master getWidth]
  set height [$master getHeight]
  set lef_directions {input INPUT output OUTPUT inout INOUT}

  set pins {}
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
    dict for {model lib_cell} $models {
      set lib_port [$lib_cell find_liberty_port $port]
      if {$lib_port eq "NULL"} {
        fail "$port has no pin in the $model model"
        continue
      }
      if {[sta::liberty_port_direction $lib_port] ne $direction} {
        fail "$port is $direction in the netlist and [sta::liberty_port_direction $lib_port] in the $model model"
      }
      if {[dict exists $arc_ports $model $port]} continue
      if {$direction eq "input" && [dict exists $held $port]} {
        dict set without_arcs $port "held by case analysis in func mode"
      } elseif {$direction eq "output" && [dict exists $constant_nets $port]} {
        dict set without_arcs $port "tied to a constant"
      } else {
        fail "$port has no timing arc in the $model model"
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
  dict for {model lib_cell} $models {
    set iterator [$lib_cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set lib_port [$iterator next]
      set name [$lib_port name]
      if {[$lib_port is_bus]} continue
      if {[$lib_port is_pwr_gnd]} {
        if {![dict exists $supplies $name]} { fail "the $model model has a supply $name that the abstract lacks" }
        continue
      }
      if {![dict exists $ports $name]} { fail "the $model model has a pin $name that the netlist lacks" }
    }
    $iterator finish
  }

  puts "Ports without arcs, as expected:"
  dict for {port reason} $without_arcs { puts "  $port, $reason" }
  puts "Pins by port:"
  dict for {name found} $pins {
    puts [format "  %-14s %-6s %s" $name [join [dict keys [dict get $found edges]] ,] [join [lsort [dict keys [dict get $found layers]]] ,]]
  }
}

# Port figures of the models under the die's drivers and derates, every budget at zero against
# each clock that the arcs name
# The figures do not depend on the period, so each clock gets a plain one.
foreach clock [lsort -unique [concat {*}[lmap clocks [dict values $port_clock] { dict keys $clocks }]]] {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach command $die_commands { eval $command }

set model_figures {}
foreach corner $corners {
  dict set model_figures $corner {}
  dict for {port direction} $ports {
    if {![dict exists $port_clock $port]} continue
    set found [port_figures $port $direction [dict keys [dict get $port_clock $port]] -scenes $corner]
    if {![dict size $found]} {
      fail "$port has arcs but no timed path at $corner"
      continue
    }
    dict set model_figures $corner $port $found
  }
}

if {$side eq "model"} {
  foreach corner $corners {
    write_text $check_dir/model_unmoved_$corner.tcl "[dict get $model_figures $corner]\n"
    puts "Unmoved model $corner: figures for [dict size [dict get $model_figures $corner]] ports"
  }
  exit $failed
}

# Model against block, port by port
# Each model figure must be no better for the die than the block's and at most 10 ps worse, which
# for the early output means no later and at most 10 ps earlier.
set pessimism_limit 10.0
set labels {setup setup hold hold late "late output" early "early output"}

proc interface {port} {
  switch -glob -- $port {
    strm_* { return Stream }
    chal_* { return Challenge }
    res_* { return Result }
    axil_* { return AXI4-Lite }
    scan_* { return Scan }
  }
  return Other
}

set compared 0
set not_budgeted {}
set summary {}
set rows {}
foreach corner $corners {
  set block_figures $check_dir/block_$corner.tcl
  if {![file exists $block_figures]} {
    fail "no block figures at $corner in $block_figures, from READ_SIDE=block"
    continue
  }
  set block [read_text $block_figures]
  set model [dict get $model_figures $corner]
  foreach port [lsort -dictionary -unique [concat [dict keys $block] [dict keys $model]]] {
    foreach {figure label} $labels {
      set in_block [dict exists $block $port $figure]
      set in_model [dict exists $model $port $figure]
      if {!$in_block && !$in_model} continue
      if {!$in_block && [dict exists $bounded $port]} {
        dict set not_budgeted $port 1
        continue
      }
      if {!$in_block} {
        fail "$port $label at $corner: the model gives [format %.1f [dict get $model $port $figure]] ps and the block no figure"
        continue
      }
      if {!$in_model} {
        fail "$port $label at $corner: the block gives [format %.1f [dict get $block $port $figure]] ps and the model no figure"
        continue
      }
      set model_value [dict get $model $port $figure]
      set block_value [dict get $block $port $figure]
      set pessimism [expr {$figure eq "early" ? $block_value - $model_value : $model_value - $block_value}]
      set compare [format "%s %s at %s: model %.1f ps, block %.1f ps" $port $label $corner $model_value $block_value]
      if {$pessimism < 0} {
        fail [format "%s, %.2f ps optimistic" $compare [expr {-$pessimism}]]
      } elseif {$pessimism > $pessimism_limit} {
        fail [format "%s, %.2f ps pessimistic, over the %.0f ps limit" $compare $pessimism $pessimism_limit]
      }
      incr compared
      dict lappend summary [list [interface $port] $corner $figure] [list $model_value $block_value $pessimism]
      lappend rows [format "%-20s %-3s %-6s %9.2f %9.2f %7.2f" $port $corner $figure $model_value $block_value $pessimism]
    }
  }
}
# Port by port, in a file of each read so that the self-tests keep the plain one
set figures_file port_figures
if {[info exists ::env(VIEW_DROP_PIN)]} { append figures_file _without_pin }
if {[info exists ::env(VIEW_SHORTEN)]} { append figures_file _shortened }
write_text $check_dir/$figures_file.txt \
  "[format "%-20s %-3s %-6s %9s %9s %7s" Port "" Figure Model Block Gap]\n[join $rows \n]\n"

puts "Port figures in ps under the die's drivers and derates, the worst port of each interface\
  in the model and in the block, and the model's pessimism over the interface's ports:"
puts [format "  %-10s %-3s %-13s %5s %9s %9s  %s" Interface "" Figure Ports Model Block Pessimism]
foreach name {Stream Challenge Result AXI4-Lite Scan Other} {
  foreach corner $corners {
    foreach {figure label} $labels {
      set key [list $name $corner $figure]
      if {![dict exists $summary $key]} continue
      set found [dict get $summary $key]
      set pick [expr {$figure eq "early" ? "min" : "max"}]
      set model_worst [tcl::mathfunc::$pick {*}[lmap entry $found { lindex $entry 0 }]]
      set block_worst [tcl::mathfunc::$pick {*}[lmap entry $found { lindex $entry 1 }]]
      set gaps [lmap entry $found { lindex $entry 2 }]
      puts [format "  %-10s %-3s %-13s %5d %9.1f %9.1f  %.1f to %.1f" $name $corner $label [llength $found] \
        $model_worst $block_worst [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
    }
  }
}
if {[dict size $not_budgeted]} {
  puts "Ports that the func view bounds by a maximum delay, with model arcs and no budget to compare: [join [dict keys $not_budgeted] {, }]"
}

if {$failed} {
  puts "Read-back FAIL: $failed [expr {$failed == 1 ? "problem" : "problems"}] in [dict size $ports] ports"
  exit 1
}
puts "Read-back PASS: [dict size $ports] ports, each with its pin in the abstract and its arcs in [dict size $models] models,\
  [dict size $without_arcs] without arcs as expected, and $compared port figures within 0 to [format %.0f $pessimism_limit] ps of the block's"
exit 0
