name,figure,value
fpa,bench_verdicts_per_kcycle,1000
fpa,cell_area_um2,8813.46
fpa,core_area_um2,22392.2
fpa,die_area_um2,23717.9
fpa,excepted_endpoints,1772
fpa,exceptions,14
fpa,hold_slack_ns,0.005104
fpa,max_delays_ns,1.111
fpa,period_ns,1.111
fpa,power_mw,91.1252
fpa,setup_slack_ns,0.010355
fpa,synth_cells,61309
fpa,timed_endpoints,41154
fpa,wire_length_um,512033
fpa_eco,bench_verdicts_per_kcycle,1000
fpa_eco,cell_area_um2,8869.41
fpa_eco,core_area_um2,22392.2
fpa_eco,die_area_um2,23717.9
fpa_eco,eco_cells_changed,5525
fpa_eco,excepted_endpoints,1772
fpa_eco,exceptions,14
fpa_eco,hold_slack_ns,0.005086
fpa_eco,max_delays_ns,1.111
fpa_eco,period_ns,1.111
fpa_eco,power_mw,91.3906
fpa_eco,setup_slack_ns,0.01021
fpa_eco,synth_cells,62905
fpa_eco,timed_endpoints,41154
fpa_eco,wire_length_um,513677
