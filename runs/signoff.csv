name,figure,value
eq_slice,bench_symbols_per_cycle_10g,1
eq_slice,bench_symbols_per_cycle_50g,2
eq_slice,cell_area_um2,7365.01
eq_slice,core_area_um2,14187.8
eq_slice,die_area_um2,14715
eq_slice,excepted_endpoints,2387
eq_slice,exceptions,9
eq_slice,hold_slack_ns,0.012726
eq_slice,max_delays_ns,15
eq_slice,period_ns,1
eq_slice,power_mw,24.3685
eq_slice,setup_slack_ns,0.037728
eq_slice,synth_cells,58315
eq_slice,timed_endpoints,14606
eq_slice,wire_length_um,222385
eq_slice_eco1,bench_symbols_per_cycle_10g,1
eq_slice_eco1,bench_symbols_per_cycle_50g,2
eq_slice_eco1,cell_area_um2,7365.01
eq_slice_eco1,core_area_um2,14187.8
eq_slice_eco1,die_area_um2,14715
eq_slice_eco1,excepted_endpoints,2551
eq_slice_eco1,exceptions,9
eq_slice_eco1,hold_slack_ns,0.012726
eq_slice_eco1,max_delays_ns,15
eq_slice_eco1,period_ns,1
eq_slice_eco1,power_mw,24.3699
eq_slice_eco1,setup_slack_ns,0.037727
eq_slice_eco1,synth_cells,58126
eq_slice_eco1,timed_endpoints,14606
eq_slice_eco1,wire_length_um,223000
