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
papr-sram_shift,bench_symbol_cycles,25545
papr-sram_shift,cell_area_um2,8634.79
papr-sram_shift,core_area_um2,18754.8
papr-sram_shift,die_area_um2,19991.6
papr-sram_shift,excepted_endpoints,8
papr-sram_shift,exceptions,8
papr-sram_shift,hold_slack_ns,0.005983
papr-sram_shift,max_delays_ns,3
papr-sram_shift,period_ns,1
papr-sram_shift,power_mw,33.9342
papr-sram_shift,setup_slack_ns,0.037472
papr-sram_shift,synth_cells,64267
papr-sram_shift,timed_endpoints,26414
papr-sram_shift,wire_length_um,351010
