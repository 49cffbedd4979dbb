# Threshold swaps and leaf clock skew on a routed layout, before and after the ECO's re-route

source flow/settings.tcl
source flow/swaps.tcl
source flow/stage.tcl
source flow/sram_clock.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

read_libraries {slow fast}
set input [file join $build_dir $::env(SWAP_INPUT)]
set parasitics [file join $build_dir $::env(SWAP_PARASITICS)]
set output [file join $build_dir $::env(SWAP_OUTPUT)]

read_db $input
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef -corner slow $parasitics
read_spef -corner fast $parasitics

report_wns
report_tns
report_worst_slack -min

tune_sram_clocks
route_free_repair

report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_db $output
