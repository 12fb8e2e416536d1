name,figure,value
oba,bench_bank_cycles,25001
oba,bench_slicers,2
oba,cell_area_um2,17586.2
oba,core_area_um2,58799.5
oba,die_area_um2,60290.2
oba,excepted_endpoints,56107
oba,exceptions,28
oba,hold_slack_ns,-0.006625
oba,max_delays_ns,12.1096
oba,period_ns,0.888889
oba,power_mw,110.357
oba,setup_slack_ns,-0.010332
oba,slicer_cycles,50002
oba,synth_cells,99315
oba,timed_endpoints,115970
oba,wire_length_um,759131
