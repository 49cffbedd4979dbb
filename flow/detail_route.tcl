# Detailed routing

source flow/settings.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

read_db $build_dir/global_route.odb

# The machine is shared, so the router keeps to six threads whatever the command line gave.
set_thread_count 6

detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless that changes.
check_antennas

write_db $build_dir/routed.odb

# Parasitics for the ECO
# Extraction drops the router's patches from the database in memory, so it follows write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
