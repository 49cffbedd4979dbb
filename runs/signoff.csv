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
