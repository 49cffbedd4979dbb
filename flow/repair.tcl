# Repair at the slow corner

source flow/settings.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/global_place.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

global_connect

report_tns
report_wns
report_design_area

write_db $build_dir/repair.odb
