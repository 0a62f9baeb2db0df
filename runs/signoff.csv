name,figure,value
hmg_strip,bench_mpix_per_s,560.07
hmg_strip,cell_area_um2,417782
hmg_strip,core_area_um2,1.26595e+06
hmg_strip,die_area_um2,1.29431e+06
hmg_strip,excepted_endpoints,0
hmg_strip,exceptions,8
hmg_strip,hold_slack_ns,0.029171
hmg_strip,period_ns,7.142
hmg_strip,power_mw,75.0444
hmg_strip,setup_slack_ns,0.190229
hmg_strip,synth_cells,16312
hmg_strip,timed_endpoints,21171
hmg_strip,wire_length_um,1.14647e+06
jadraque_hmg,bench_mpix_per_s,560.07
jadraque_hmg,synth_cells,14278
