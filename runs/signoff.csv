name,figure,value
carillon_exc,bench_cycles,1.1466e+06
carillon_exc,bench_iteration_cycles,11711
carillon_exc,bench_peak_from_ns,3.70374e+06
carillon_exc,bench_peak_to_ns,6.97859e+06
carillon_exc,bench_symbol_cycles,381125
carillon_exc,cell_area_um2,846135
carillon_exc,core_area_um2,3.77704e+06
carillon_exc,die_area_um2,7.1289e+06
carillon_exc,excepted_endpoints,1498
carillon_exc,exceptions,19
carillon_exc,hold_slack_ns,0.020033
carillon_exc,max_delays_ns,8.6
carillon_exc,multicycles,1
carillon_exc,period_ns,8.6
carillon_exc,power_mw,71.7516
carillon_exc,setup_slack_ns,0.138341
carillon_exc,synth_cells,32682
carillon_exc,timed_endpoints,60564
carillon_exc,wire_length_um,4.27959e+06
