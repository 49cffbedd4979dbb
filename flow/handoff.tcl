# Hand-off views of the final block at one corner

source flow/settings.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/handoff
file mkdir $view_dir

set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
source $platform_dir/liberty_suppressions.tcl
foreach lib $corner_libs { read_liberty $lib }
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1

# The views leave out the port driver, because write_timing_model counts the clock port's
# driving cell into every arc and the die would then read our hold as better than it is.
set source [open constraints/func.sdc]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc [open $view_dir/func_view.sdc w]
puts $view_sdc $constraints
close $view_sdc
read_sdc $view_dir/func_view.sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# Layout abstract, netlist and constraints once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  file copy -force $build_dir/final.spef $view_dir/$design.spef
  file copy -force $build_dir/final.gds $view_dir/$design.gds
  foreach mode {func shift} { file copy -force constraints/$mode.sdc $view_dir/$design.$mode.sdc }
}
