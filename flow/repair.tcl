# Repair at the slow corner

source flow/settings.tcl
source flow/stage.tcl

open_stage global_place.odb
estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

global_connect

report_tns
report_wns
report_design_area

write_db $build_dir/repair.odb
