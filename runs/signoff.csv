name,figure,value
carillon_exc,bench_cycles,1.1466e+06
carillon_exc,bench_iteration_cycles,11711
carillon_exc,bench_peak_from_ns,3.70374e+06
carillon_exc,bench_peak_to_ns,6.97859e+06
carillon_exc,bench_symbol_cycles,381125
carillon_exc,cell_area_um2,846407
carillon_exc,core_area_um2,3.77704e+06
carillon_exc,die_area_um2,7.1289e+06
carillon_exc,excepted_endpoints,1530
carillon_exc,exceptions,19
carillon_exc,hold_slack_ns,0.081868
carillon_exc,max_delays_ns,8.6
carillon_exc,multicycles,1
carillon_exc,period_ns,8.6
carillon_exc,power_mw,71.6599
carillon_exc,setup_slack_ns,0.223533
carillon_exc,synth_cells,32682
carillon_exc,timed_endpoints,60580
carillon_exc,wire_length_um,4.27309e+06
