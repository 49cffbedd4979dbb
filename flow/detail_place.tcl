# Detailed placement

source flow/settings.tcl
source flow/stage.tcl

open_stage repair.odb

source flow/fences.tcl
legalize 0
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_design_area

write_db $build_dir/placed.odb
