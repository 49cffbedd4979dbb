name,figure,value
sce,bench_slice_cycles,9681
sce,cell_area_um2,10848
sce,core_area_um2,44451.5
sce,die_area_um2,45367.2
sce,excepted_endpoints,8
sce,exceptions,12
sce,hold_slack_ns,0.010669
sce,max_delays_ns,5.8889
sce,period_ns,0.8889
sce,power_mw,87.6551
sce,setup_slack_ns,0.021854
sce,synth_cells,65491
sce,timed_endpoints,41800
sce,wire_length_um,677334
sce_eco,bench_slice_cycles,9681
sce_eco,cell_area_um2,10848
sce_eco,core_area_um2,44451.5
sce_eco,die_area_um2,45367.2
sce_eco,excepted_endpoints,8
sce_eco,exceptions,12
sce_eco,hold_slack_ns,0.010669
sce_eco,max_delays_ns,5.8889
sce_eco,period_ns,0.8889
sce_eco,power_mw,87.6551
sce_eco,setup_slack_ns,0.021854
sce_eco,synth_cells,65491
sce_eco,timed_endpoints,41800
sce_eco,wire_length_um,677334
