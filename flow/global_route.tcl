# Global routing and repair on its parasitics

source flow/settings.tcl
source flow/fences.tcl
source flow/stage.tcl
source flow/sram_clock.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

open_stage cts.odb {slow fast}

# The machine is shared, so pin access and routing keep to six threads whatever the command line gave.
set_thread_count 6

# Routing resources
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25

pin_access
global_route -congestion_iterations 30 -congestion_report_file $build_dir/congestion.rpt -verbose

# Repair
# In run 9 detailed routing raised the slew of two buffer trees by up to 39% over their global-route
# figure (205 to 285 ps at one pin), and 67 pins ended over the 320 ps limit. Repair here therefore
# aims 30% inside the slew limit, so that a pin at 224 ps may grow by 39% and stay under it, and 20%
# inside the capacitance limit.
set slew_margin 30
set cap_margin 20

# Hold at FF fell by 14.3 ps in run 12 and 13.8 ps in run 13 from this stage's estimate to the routed
# extraction (+10.0 to -4.3 ps, +9.6 to -4.2 ps), and the routed layout then needed new hold buffers
# and a re-route in the ECO. Repair here aims 20 ps inside hold, so that the routed layout lands near
# 6 ps and the ECO's threshold swaps can finish it without new wires.
set hold_margin 20
estimate_parasitics -global_routing
sram_clock_report "at global route"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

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
report_stage

write_guides $build_dir/route.guide
write_db $build_dir/global_route.odb

# Pins within the repair margin, counted against a limit tightened by that margin
set_max_transition [expr {320 * (100 - $slew_margin) / 100.0}] [current_design]
report_check_types -max_slew -violators
puts "Slew margin: [sta::max_slew_violation_count] pins within $slew_margin% of the limit"
