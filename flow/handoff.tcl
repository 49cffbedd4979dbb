# Hand-off views of the final block, one part of them a session

source flow/settings.tcl
source flow/text.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

set view $::env(VIEW)
set view_dir $build_dir/handoff
set work_dir $view_dir/work
file mkdir $work_dir

proc read_corner {corner spef} {
  set corner_libs [lmap lib $::slow_libs { string map [list _SS_ _${corner}_] $lib }]
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib $corner_libs { read_liberty $lib }
  read_db $::build_dir/final.odb
  read_spef $spef
  set ::clock_tree_built 1
}

# Layout, netlist and parasitics
if {$view eq "layout"} {
  read_db $build_dir/final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_right [expr {double([$die xMax]) / $dbu}]
  set die_top [expr {double([$die yMax]) / $dbu}]
  set keepout_left [expr {$die_right - $keepout_size}]

  # Abstract
  # Plain write_abstract_lef draws every wire and implant shape as an obstruction, which leaves gaps
  # that the die's router could use. With -bloat_occupied_layers it covers each occupied layer whole,
  # the keep-out too, so we keep M1 to M7, drop the implants and cut the keep-out back out of M1 to M4.
  write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
  set abstract [read_text $work_dir/abstract.lef]
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $abstract -> covered]} { error "abstract has no obstruction section" }
  set layers [regexp -all -inline {LAYER (\S+) ;} $covered]
  foreach {-> layer} $layers {
    if {![regexp {^(M[1-7]|S?LVT[NP]|RVT[NP])$} $layer]} { error "abstract covers $layer, which the block should not use" }
  }
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n"
    if {$layer in {M1 M2 M3 M4}} {
      append obstruction [format "      RECT 0 0 %.3f %.3f ;\n" $keepout_left $die_top]
      append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" $keepout_left $keepout_size $die_right $die_top]
    } else {
      append obstruction [format "      RECT 0 0 %.3f %.3f ;\n" $die_right $die_top]
    }
  }
  append obstruction "  END\n"
  regsub {\n  OBS\n.*?\n  END\n} $abstract "\n$obstruction" abstract
  write_text $view_dir/$design.lef \
    "# $design abstract, written by flow/handoff.tcl from the final layout\n$abstract"

  # Netlist
  # Fill and tap cells have no timing view, so the netlist leaves them out. The GDS has them.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { dict set physical [$master getName] 1 }
  }
  write_verilog -remove_cells [dict keys $physical] $view_dir/$design.v

  # GDS
  # The platform has no SRAM layout, so the stream-out left each SRAM an empty cell of its own name.
  # We check that in the GDS itself, since the die must merge the SRAM layout into exactly those cells.
  exec cp --dereference $build_dir/final.gds $view_dir/$design.gds
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set gds_cells [exec $python -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
print(" ".join(cell.name for cell in layout.top_cells()))
print(" ".join(cell.name for cell in layout.each_cell() if cell.is_empty()))
print(layout.dbu)
} $view_dir/$design.gds]
  lassign [split $gds_cells \n] gds_tops gds_empty gds_unit
  if {$gds_tops ne $design} { error "GDS top cells are '$gds_tops', not $design" }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend macros [[$inst getMaster] getName] $inst }
  }
  set note "$design.gds, written by flow/handoff.tcl from the final layout\n\n"
  append note "Top cell $design, database unit $gds_unit um.\n"
  dict for {name insts} $macros {
    if {$name ni $gds_empty} { error "GDS cell $name is missing or not empty" }
    set master [[lindex $insts 0] getMaster]
    append note [format "\n%s is an empty cell here, since the platform has no layout for it. The die's stream-out\n" $name]
    append note [format "must merge the SRAM's own layout of %.3f x %.3f um into it, origin at the lower left.\n" \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    append note "Its [llength $insts] instances, with the lower left corner of each placed outline in um:\n\n"
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts] {
      set box [$inst getBBox]
      append note [format "  %-36s %9.3f %9.3f  %s\n" [string map {\\ {}} [$inst getName]] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
    }
  }
  write_text $view_dir/${design}_merge.txt $note

  # Parasitics
  # One SPEF for each RC corner of the platform's rules. The rules give their corners as density models.
  set rules $platform_dir/rcx_patterns.rules
  set models [regexp -all -line {^DensityModel \d+} [read_text $rules]]
  if {$models != 1} { error "$rules gives $models RC corners, and this script extracts one" }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $view_dir/$design.spef
}

# Timing model at one corner, as write_timing_model gives it
if {$view eq "model"} {
  set corner $::env(VIEW_CORNER)
  read_corner $corner $view_dir/$design.spef

  # The model leaves out the port driver, because write_timing_model counts the clock port's
  # driving cell into every arc. The die's own drivers take its place, and the calibration below
  # counts them in.
  set constraints [read_text constraints/func.sdc]
  set drivers [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
  if {$drivers == 0} { error "constraints/func.sdc sets no driving cell to leave out" }
  write_text $work_dir/model_func_$corner.sdc $constraints
  read_sdc $work_dir/model_func_$corner.sdc
  write_timing_model -library_name ${design}_$corner -cell_name $design $work_dir/model_raw_$corner.lib

  # The writer gives the area of the instances, with no semicolon, and the supply pins as plain
  # inputs. We give the outline's area and make the supplies power pins.
  set model [read_text $work_dir/model_raw_$corner.lib]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  if {![regsub {\n    area : [0-9.]+ *;?\n} $model [format "\n    area : %.3f;\n" $area] model]} {
    error "model has no area to replace"
  }
  if {![regexp {\n  nom_voltage +: ([0-9.]+);} $model -> voltage]} { error "model has no nominal voltage" }
  regsub {\n  nom_voltage[^\n]*\n} $model "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" model
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set plain "\n    pin(\"$pin\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    set supply "\n    pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}\n"
    if {[string first $plain $model] < 0} { error "model has no plain $pin pin to make a supply" }
    set model [string map [list $plain $supply] $model]
  }
  write_text $work_dir/model_$corner.lib $model
}

# Models for late and early analysis at one corner
# Each port's arcs keep the shape that write_timing_model gave them and move by the difference
# between the block's figure and the unmoved model's, both timed under the die's drivers and
# derates by scripts/read_views.tcl, plus half a picosecond so that rounding cannot make a model
# optimistic. Clock to output is a cell delay, so a move of d shifts the late figure by d times the
# late cell derate and the early figure by d times the early one. Setup and hold are checks, which
# the derates leave alone.
proc move_arcs {pin types delta} {
  set lines {}
  set moved 0
  foreach line [split $pin \n] {
    if {[regexp {^\s+timing\(\) \{$} $line]} { set type "" }
    regexp {^\s+timing_type : (\w+);} $line -> type
    regexp {^\s+(\w+)\([^)]*\) \{$} $line -> group
    if {[info exists type] && $type in $types && $group in {cell_rise cell_fall rise_constraint fall_constraint}
        && [string match "*values(*" $line]} {
      if {![regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail]} { error "table over several lines: $line" }
      set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value + $delta}] }] ,]$tail
      incr moved
    }
    lappend lines $line
  }
  if {!$moved} { error "no arc of type [join $types " or "] to move in [lindex $lines 1]" }
  return [join $lines \n]
}

if {$view eq "calibrate"} {
  set corner $::env(VIEW_CORNER)
  set margin 0.5
  set block [read_text $view_dir/check/block_$corner.tcl]
  set unmoved [read_text $view_dir/check/model_unmoved_$corner.tcl]

  # Cell derates of the die
  set derates {}
  foreach line [split [read_text $view_dir/$design.func.sdc] \n] {
    if {[regexp {^set_timing_derate -(early|late) -cell_delay ([0-9.]+)$} $line -> analysis derate]} {
      dict set derates $analysis $derate
    }
    if {[regexp {^set_timing_derate .*-cell_check} $line]} { error "the func view derates checks, which the calibration leaves out" }
  }
  if {[dict size $derates] != 2} { error "the func view lacks a global early or late cell derate" }

  # Pins of the unmoved model
  set model [read_text $work_dir/model_$corner.lib]
  set pins {}
  set start 0
  while {[regexp -start $start -indices {\n    pin\("([^"]+)"\) \{\n} $model found name]} {
    set end [string first "\n    \}\n" $model [lindex $found 1]]
    dict set pins [string range $model {*}$name] [list [lindex $found 0] $end]
    set start $end
  }

  # Moves by port
  set moves {}
  dict for {port figures} $block {
    if {![dict exists $pins $port]} { error "$port has figures in the block and no pin in the model" }
    dict for {figure value} $figures {
      if {![dict exists $unmoved $port $figure]} { error "$port has a $figure figure in the block and none in the unmoved model" }
      set gap [expr {$value - [dict get $unmoved $port $figure]}]
      switch $figure {
        setup - hold { dict set moves $port $figure [expr {$gap + $margin}] }
        late { dict set moves $port late [expr {($gap + $margin) / [dict get $derates late]}] }
        early { dict set moves $port early [expr {($gap - $margin) / [dict get $derates early]}] }
      }
    }
  }

  # One model for each analysis
  foreach analysis {late early} {
    set moved $model
    # Last pin first, so that the offsets of the others still hold
    set order [lsort -integer -decreasing -index 1 [lmap port [dict keys $moves] { list $port {*}[dict get $pins $port] }]]
    foreach found $order {
      lassign $found port first last
      set pin [string range $model $first $last]
      dict for {figure delta} [dict get $moves $port] {
        switch $figure {
          setup { set pin [move_arcs $pin {setup_rising setup_falling} $delta] }
          hold { set pin [move_arcs $pin {hold_rising hold_falling} $delta] }
          late - early {
            if {$figure eq $analysis} { set pin [move_arcs $pin {rising_edge falling_edge} $delta] }
          }
        }
      }
      set moved [string replace $moved $first $last $pin]
    }
    if {![regsub {\nlibrary \(\w+\) \{\n} "\n$moved" "\nlibrary (${design}_${corner}_$analysis) \{\n" moved]} {
      error "model has no library name to replace"
    }
    set note "/* $design timing model for $analysis analysis in func mode at $corner, written by flow/handoff.tcl\n"
    append note "   from write_timing_model, each port's arcs moved onto the final layout's figures under the die's drivers and derates */\n"
    write_text $view_dir/${design}_${corner}_$analysis.lib $note[string trimleft $moved \n]
  }

  # Sign-off compares every sce_*.lib of this folder with views/, so the single model of a hand-off
  # before the calibration must not stay beside the new ones.
  file delete $view_dir/${design}_$corner.lib

  foreach figure {setup hold late early} {
    set deltas [lmap port [dict keys $moves] { if {![dict exists $moves $port $figure]} continue; dict get $moves $port $figure }]
    puts [format "Calibration %s %s: %d ports, arcs moved by %.1f to %.1f ps" $corner $figure [llength $deltas] \
      [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas]]
  }
}

# Clock arrivals that the port budgets of one mode count from, at one corner
if {$view eq "latency"} {
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  read_corner $corner $view_dir/$design.spef
  read_sdc constraints/$mode.sdc
  sta::find_timing

  set arrivals {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
    dict set arrivals $clock [dict create pin [get_full_name $pin] \
      late [sta::time_sta_ui [$late arrival]] early [sta::time_sta_ui [$early arrival]]]
  }
  if {[lsort [dict keys $arrivals]] ne {cfg_clk core_clk}} { error "budgets count from [dict keys $arrivals]" }
  dict for {clock found} $arrivals {
    puts [format "Latency %s %s %s: late %.1f ps, early %.1f ps at %s" $mode $corner $clock \
      [dict get $found late] [dict get $found early] [dict get $found pin]]
  }
  write_text $work_dir/latency_${mode}_$corner.tcl "$arrivals\n"
}

# Standalone constraints
# Each budget counts from the arrival of its clock at the register nearest the clock's mean, which the
# sign-off's helper finds in the layout. The views give plain figures instead, the late arrival at SS
# in each -max figure and the early one at FF in each -min figure, so that setup at SS and hold at FF
# read as in our own sign-off.
if {$view eq "constraints"} {
  foreach mode {func shift} {
    set late [read_text $work_dir/latency_${mode}_SS.tcl]
    set early [read_text $work_dir/latency_${mode}_FF.tcl]
    set edges {}
    set ports {}
    set command {}
    set lines {}
    foreach line [split [string trimright [read_text constraints/$mode.sdc] \n] \n] {
      append command $line
      if {![info complete $command]} {
        append command \n
        continue
      }
      set line $command
      set command {}
      if {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
        lappend lines "# The budgets count from each clock's arrival at the register nearest its mean. So every figure"
        lappend lines "# below adds that arrival to an input's budget or takes it from an output's, the late arrival"
        lappend lines "# at SS in a -max figure and the early one at FF in a -min figure."
        foreach clock [lsort -decreasing [dict keys $late]] {
          lappend lines [format "# %s reaches that register %.1f ps late at SS and %.1f ps early at FF." \
            $clock [dict get $late $clock late] [dict get $early $clock early]]
        }
        continue
      }
      if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        dict set edges $name $clock
        continue
      }
      if {[regexp {^set (\w+) (\[get_ports .*\])$} $line -> name found]} {
        dict set ports $name $found
        continue
      }
      dict for {name found} $ports { regsub -all "\\\$$name\\M" $line [string map {\\ \\\\ & \\&} $found] line }
      if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.+)$} $line \
             -> command_name direction edge side budget targets]} {
        set clock [dict get $edges $edge]
        set arrival [expr {$side eq "max" ? [dict get $late $clock late] : [dict get $early $clock early]}]
        set figure [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
        set line [format "%s -clock %s -%s %.1f %s" $command_name $clock $side $figure $targets]
      }
      if {[regexp {\$|at_mean_arrival|(^|\s)source\s|(^|\s|\{)/(opt|work|var|home|tmp)/} $line]} {
        error "constraints/$mode.sdc: no standalone form for: $line"
      }
      lappend lines $line
    }
    write_text $view_dir/$design.$mode.sdc \
      "# $design $mode constraints, written by flow/handoff.tcl from constraints/$mode.sdc and the final layout\n[join $lines \n]\n"
  }
}
