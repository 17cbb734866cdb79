name,figure,value
eq_slice,bench_symbols_per_cycle_10g,1
eq_slice,bench_symbols_per_cycle_50g,2
eq_slice,cell_area_um2,7143.65
eq_slice,core_area_um2,13842.8
eq_slice,die_area_um2,14363
eq_slice,excepted_endpoints,2248
eq_slice,exceptions,9
eq_slice,hold_slack_ns,0.013863
eq_slice,max_delays_ns,15.25
eq_slice,period_ns,1.25
eq_slice,power_mw,19.6059
eq_slice,setup_slack_ns,0.013313
eq_slice,synth_cells,57661
eq_slice,timed_endpoints,13912
eq_slice,wire_length_um,215752
