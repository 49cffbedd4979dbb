# Detailed placement

source flow/settings.tcl

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/repair.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

source flow/fences.tcl
legalize 0
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $build_dir/placed.odb
