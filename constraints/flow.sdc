# Flow constraints, functional with the test controls free

source constraints/func.sdc

# Shift paths need hold repair too, so we release the test controls that the functional mode holds at 0
# and time them as inputs on core_clk.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core_edge -max 200 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]

# Fanout bound for repair
# In run 9 global placement left one BUFx10 driving 75 loads and one BUFx3 driving 47 loads across
# 50 um, and both missed the slew limit after routing. Repair now splits any net above 32 loads.
set_max_fanout 32 [current_design]
