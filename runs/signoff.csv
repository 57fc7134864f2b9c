name,figure,value
papr,bench_symbol_cycles,25545
papr,cell_area_um2,8633.47
papr,core_area_um2,18754.8
papr,die_area_um2,19991.6
papr,excepted_endpoints,8
papr,exceptions,6
papr,hold_slack_ns,0.006001
papr,max_delays_ns,3
papr,period_ns,1
papr,power_mw,33.9338
papr,setup_slack_ns,0.035635
papr,synth_cells,64425
papr,timed_endpoints,26414
papr,wire_length_um,350706
