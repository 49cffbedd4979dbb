# sce func constraints, written by flow/handoff.tcl from constraints/func.sdc and the final layout
# Functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The die divides core_clk by two and delivers cfg_clk rising with every second rising edge of core_clk,
# so we declare it at its own port as a generated clock and time core/cfg paths as single-cycle paths.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]
set_clock_uncertainty -setup 50 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Between the domains we add the 15 ps of core_clk to cfg_clk skew that the die keeps at our two clock ports.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 65
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 23
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 65
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 23

# Clock-path transition, from the specification's clock section. The clock report reads this line.
set_max_transition -clock_path 80 [all_clocks]

# Test controls held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode off, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so we derate its own delay by 10% both ways at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port drive and load
# Each port faces a neighbour's buffered register about 20 um away, so a BUFx4 drives our inputs
# and clocks, and each output sees a BUFx4 input and that wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The budgets count from each clock's arrival at the register nearest its mean. So every figure
# below adds that arrival to an input's budget or takes it from an output's, the late arrival
# at SS in a -max figure and the early one at FF in a -min figure.
# core_clk reaches that register 358.7 ps late at SS and 194.0 ps early at FF.
# cfg_clk reaches that register 356.7 ps late at SS and 199.9 ps early at FF.

# Stream
set_input_delay -clock core_clk -max 758.7 [get_ports {strm_data[*] strm_valid}]
set_input_delay -clock core_clk -min 194.0 [get_ports {strm_data[*] strm_valid}]
set_output_delay -clock core_clk -max 41.3 [get_ports strm_ready]
set_output_delay -clock core_clk -min -194.0 [get_ports strm_ready]

# Challenge
set_input_delay -clock core_clk -max 713.7 [get_ports {chal_data[*] chal_valid}]
set_input_delay -clock core_clk -min 194.0 [get_ports {chal_data[*] chal_valid}]
set_output_delay -clock core_clk -max -3.7 [get_ports chal_ready]
set_output_delay -clock core_clk -min -194.0 [get_ports chal_ready]

# Result
set_output_delay -clock core_clk -max 86.3 [get_ports {res_data[*] res_valid res_last}]
set_output_delay -clock core_clk -min -194.0 [get_ports {res_data[*] res_valid res_last}]
set_input_delay -clock core_clk -max 803.7 [get_ports res_ready]
set_input_delay -clock core_clk -min 194.0 [get_ports res_ready]

# AXI4-Lite
set_input_delay -clock cfg_clk -max 1246.7 [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
  axil_araddr[*] axil_arvalid axil_rready}]
set_input_delay -clock cfg_clk -min 199.9 [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
  axil_araddr[*] axil_arvalid axil_rready}]
set_output_delay -clock cfg_clk -max 533.3 [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
  axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_output_delay -clock cfg_clk -min -199.9 [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
  axil_rdata[*] axil_rresp[*] axil_rvalid}]

# Scan ports, idle in this mode but still given half a core period
set_input_delay -clock core_clk -max 802.7 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 194.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 85.3 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min -194.0 [get_ports {scan_out[*]}]

# Resets
# core_rst_n may change at any time at the pin and passes a two-stage synchronizer,
# so we bound its wire to one core period and drop its hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous pin, hold has no meaning before the synchronizer
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asynchronous in the same way and passes its own synchronizer on cfg_clk.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Asynchronous pin, hold has no meaning before the synchronizer
set_false_path -hold -from [get_ports cfg_rst_n]
