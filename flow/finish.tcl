# Fill, final views and GDS

source flow/settings.tcl
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

read_db $build_dir/eco.odb

# Fill
# Each threshold voltage has its own implant, so each gets fill of its own flavour.
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# GDS
# The platform's .lyt names only the technology LEF, and KLayout reads its LEF paths from the DEF's
# folder, so we write a copy beside the DEF that names every LEF by its full path. Without the cell
# LEFs the GDS loses its vias with only a warning.
set lyt [open $platform_dir/KLayout/asap7.lyt]
set technology [read $lyt]
close $lyt
set lefs [join [lmap lef [concat [list $tech_lef] $cell_lefs] { format "<lef-files>%s</lef-files>" [file normalize $lef] }] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lefs technology
set lyt [open $build_dir/klayout.lyt w]
puts -nonewline $lyt $technology
close $lyt

# The platform ships no layout for the SRAM, so it stays an empty cell as the platform's own flow leaves it.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set cell_gds [lmap vt {L R SL} { format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform_dir $vt }]
exec klayout -zz -rd design_name=$design \
  -rd in_def=$build_dir/final.def \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= \
  -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
