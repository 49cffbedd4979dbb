# Floorplan

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_verilog $synth_netlist
link_design $design

# Outline
# The core leaves out the keep-out and its halo in the southeast corner, so no row is made there.
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set notch_left [expr {$die_width - $keepout_size - $keepout_halo}]
set notch_top [expr {$keepout_size + $keepout_halo}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $notch_left $core_bottom $notch_left $notch_top \
    $core_right $notch_top $core_right $core_top $core_left $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Keep-out
set keepout [list $notch_left 0 $die_width $notch_top]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout { expr {round($value * $dbu)} }]
}

# SRAM pairs
# SRAM pins land on M4 tracks when an upright SRAM sits on the 48 nm grid and a flipped one 24 nm off it.
proc snap {value grid offset direction} {
  set steps [expr {($value - $offset) / $grid}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [format %.3f [expr {$steps * $grid + $offset}]]
}

set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set pair_left(northwest) $core_left
set pair_left(southwest) $core_left
set pair_left(northeast) [expr {$core_right - $pair_width}]
set pair_left(southeast) [expr {$notch_left - $pair_width}]
set pair_bottom(northwest) [snap [expr {$core_top - $sram_height}] 0.048 0 down]
set pair_bottom(northeast) $pair_bottom(northwest)
set pair_bottom(southwest) [snap $core_bottom 0.048 0.024 up]
set pair_bottom(southeast) $pair_bottom(southwest)

set srams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getName
}]]
foreach name $srams {
  regexp $bank_index_pattern $name -> bank
  lassign [dict get $bank_places $bank] corner orientation
  set x $pair_left($corner)
  if {$orientation in {R0 MX}} { set x [expr {$x + $sram_width + $sram_channel}] }
  place_macro -macro_name $name -location [list $x $pair_bottom($corner)] -orientation $orientation -exact
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each interface keeps its bus order along its edge, and side pins alternate between M4 and M6.
# Side pins stay between the SRAM pairs, where M4 is free of their obstructions and the port registers sit.
proc place_edge_pins {edge names layers low high} {
  set step [expr {($high - $low) / [llength $names]}]
  set i 0
  foreach name $names {
    set along [expr {$low + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    switch $edge {
      west { set location [list 0 $along]; set size [list 0.2 $width] }
      east { set location [list $::die_width $along]; set size [list 0.2 $width] }
      south { set location [list $along 0]; set size [list $width 0.2] }
      north { set location [list $along $::die_height]; set size [list $width 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# Each pin moves onto its layer's nearest track, which the placer reports once a pin.
suppress_message PPL 70

set side_bottom [expr {$pair_bottom(southwest) + $sram_height + $macro_halo}]
set side_top [expr {$pair_bottom(northwest) - $macro_halo}]
set span(west) [list $side_bottom $side_top]
set span(east) [list $side_bottom $side_top]
set span(north) [list [expr {$pair_left(northwest) + $pair_width}] $pair_left(northeast)]
set span(south) [list [expr {$pair_left(southwest) + $pair_width}] $pair_left(southeast)]
foreach {edge patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  set layers [expr {$edge in {west east} ? $side_pin_layers : $end_pin_layers}]
  place_edge_pins $edge $names $layers {*}$span($edge)
}

# Report
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set notch_area [expr {($core_right - $notch_left) * ($notch_top - $core_bottom)}]
set core_area [expr {$core_width * $core_height - $notch_area}]
puts [format "Floorplan: die %.3f x %.3f um, core %.0f um2, utilization %.1f%% without taps" \
  $die_width $die_height $core_area [expr {100 * $cell_area / $core_area}]]

write_db $build_dir/floorplan.odb
