name,figure,value
fsr_slice,bench_cycles,5188
fsr_slice,bench_fragments_per_cycle,15.852
fsr_slice,cell_area_um2,2505.11
fsr_slice,core_area_um2,19548.4
fsr_slice,die_area_um2,20160.1
fsr_slice,excepted_endpoints,0
fsr_slice,exceptions,1
fsr_slice,hold_slack_ns,0.006166
fsr_slice,period_ns,1.111
fsr_slice,power_mw,77.7726
fsr_slice,setup_slack_ns,0.016567
fsr_slice,synth_cells,15799
fsr_slice,timed_endpoints,16985
fsr_slice,wire_length_um,200353
fsr_top,bench_cycles,5188
fsr_top,bench_fragments_per_cycle,15.852
fsr_top,cell_area_um2,2690.24
fsr_top,core_area_um2,96978.2
fsr_top,die_area_um2,98329.9
fsr_top,excepted_endpoints,12
fsr_top,exceptions,7
fsr_top,hold_slack_ns,0.01116
fsr_top,max_delays_ns,1.111
fsr_top,period_ns,1.111
fsr_top,power_mw,322.702
fsr_top,setup_slack_ns,0.046362
fsr_top,synth_cells,15901
fsr_top,timed_endpoints,20551
fsr_top,wire_length_um,157842
