# Global routing and repair on its parasitics

source flow/settings.tcl
source flow/fences.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The machine is shared, so pin access and routing keep to six threads whatever the command line gave.
set_thread_count 6

# Routing resources
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25

pin_access
global_route -congestion_iterations 30 -congestion_report_file $build_dir/congestion.rpt -verbose

# Repair
set hold_margin 10
estimate_parasitics -global_routing
repair_design

global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_timing.rpt

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless that changes.
check_antennas
check_placement -verbose
global_connect

estimate_parasitics -global_routing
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

write_guides $build_dir/route.guide
write_db $build_dir/global_route.odb
