# Flow settings by stage

set design sce
set build_dir build/sce
set synth_netlist $build_dir/synth.v

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_master fakeram_256x128
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/$sram_master.lef]

set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/$sram_master.lib

# Cells kept out of repair. Scan flops stay free so that repair can size them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set flow_sdc constraints/flow.sdc

# Floorplan
# The core holds the eight SRAMs (11,236 um2) and the 9,021 um2 of synthesized cells (their LEF
# outlines, 67,468 cells with LANES = 4) at 46%, which is 44,014 um2, plus the 438 um2 notch of the
# keep-out. At an aspect of 1.05 that is 205.794 x 216.000 um, on the site and row grid.
set core_margin 1.08
set core_width 205.794
set core_height 216.000
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization_target 0.46
set site asap7sc7p5t

set keepout_size 20.0
set keepout_halo 2.0
set sram_channel 15.0
set macro_halo 1.0

# Bank index from the SRAM instance name, then its corner and orientation.
# North pairs face down with MY and R0, south pairs face up with R180 and MX.
set bank_index_pattern {bank[^0-9]*([0-9]+)}
set bank_places {
  0 {northwest MY}
  1 {northwest R0}
  2 {northeast MY}
  3 {northeast R0}
  4 {southeast R180}
  5 {southeast MX}
  6 {southwest R180}
  7 {southwest MX}
}

set pin_groups {
  west {strm_data[*] strm_valid strm_ready}
  east {chal_data[*] chal_valid chal_ready res_data[*] res_valid res_last res_ready}
  north {scan_in[*] scan_en core_rst_n core_clk cfg_clk cfg_rst_n test_mode scan_out[*]}
  south {axil_*}
}
set side_pin_layers {M4 M6}
set end_pin_layers {M5}

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_straps {-width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7}
set m6_m7_cut_pitch 0.078

# Scan
set scan_enable_port scan_en
set flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$}
set scan_flop_format SDFHx%s_ASAP7_75t_%s
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set tie_fanout 16

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55

# Repair
set setup_margin 15
