name,figure,value
fpa,bench_verdicts_per_kcycle,1000
fpa,cell_area_um2,9458.34
fpa,core_area_um2,22392.2
fpa,die_area_um2,23717.9
fpa,excepted_endpoints,1772
fpa,exceptions,14
fpa,hold_slack_ns,0.001538
fpa,max_delays_ns,1.111
fpa,period_ns,1.111
fpa,power_mw,91.5881
fpa,setup_slack_ns,0.010009
fpa,synth_cells,60794
fpa,timed_endpoints,41154
fpa,wire_length_um,481482
