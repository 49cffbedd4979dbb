# Stage set-up shared by the layout stages

# Liberty at the slow corner, or at slow and fast for the stages that repair hold
proc read_libraries {{corners slow}} {
  source $::platform_dir/liberty_suppressions.tcl
  if {$corners eq "slow"} {
    foreach lib $::slow_libs { read_liberty $lib }
    return
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
}

# Database, constraints, wire models and repair settings of a stage
proc open_stage {database {corners slow}} {
  read_libraries $corners
  read_db $::build_dir/$database
  if {$database ni {placed.odb global_place.odb repair.odb stitched.odb scan.odb}} { set ::clock_tree_built 1 }
  read_sdc $::flow_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Closing report of a repair stage
proc report_stage {} {
  report_tns
  report_wns
  report_tns -min
  report_worst_slack -min
  foreach {corner delay} {slow max slow min fast min} {
    puts "Worst $delay slack at $corner"
    report_checks -path_delay $delay -scenes $corner -format slack_only
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
