name,figure,value
oba,bench_bank_cycles,25001
oba,bench_slicers,2
oba,cell_area_um2,17759.4
oba,core_area_um2,58799.5
oba,die_area_um2,60290.2
oba,excepted_endpoints,89325
oba,exceptions,31
oba,hold_slack_ns,-0.012424
oba,max_delays_ns,12.1096
oba,period_ns,0.888889
oba,setup_slack_ns,0.015958
oba,slicer_cycles,50002
oba,synth_cells,99315
oba,timed_endpoints,164918
oba,wire_length_um,744994
