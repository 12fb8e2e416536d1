name,figure,value
oba,bench_bank_cycles,25001
oba,bench_slicers,2
oba,cell_area_um2,17196.6
oba,core_area_um2,58799.5
oba,die_area_um2,60290.2
oba,excepted_endpoints,89369
oba,exceptions,31
oba,hold_slack_ns,0.005234
oba,max_delays_ns,12.1096
oba,period_ns,0.888889
oba,power_mw,116.281
oba,setup_slack_ns,0.034249
oba,slicer_cycles,50002
oba,synth_cells,99315
oba,timed_endpoints,164940
oba,wire_length_um,730885
