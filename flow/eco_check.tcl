# Router's design rule check of the ECO's layout, in the tiles that eco.tcl lists

source flow/settings.tcl
source flow/text.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

read_db $build_dir/eco_check.odb
set_thread_count 6

set report ""
set tiles [split [string trim [read_text $build_dir/eco_check_tiles.txt]] "\n"]
foreach box $tiles {
  file delete $build_dir/eco_tile.rpt
  drt::check_drc -box $box -output_file $build_dir/eco_tile.rpt
  if {![file exists $build_dir/eco_tile.rpt]} { error "ECO check: no report for tile $box" }
  append report [read_text $build_dir/eco_tile.rpt]
}
write_text $build_dir/eco_check.rpt $report
puts "ECO check: [llength $tiles] tiles,\
  [llength [regexp -all -inline -line {^violation type:} $report]] violations"
