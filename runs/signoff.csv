name,figure,value
oba,bench_bank_cycles,25001
oba,bench_slicers,2
oba,cell_area_um2,17275.6
oba,core_area_um2,58799.5
oba,die_area_um2,60290.2
oba,excepted_endpoints,41711
oba,exceptions,31
oba,hold_slack_ns,0.003592
oba,max_delays_ns,12.1096
oba,period_ns,0.888889
oba,power_mw,116.376
oba,setup_slack_ns,0.013603
oba,slicer_cycles,50002
oba,synth_cells,100031
oba,timed_endpoints,142283
oba,wire_length_um,739631
