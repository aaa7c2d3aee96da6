name,figure,value
blida_tpe,bench_bank_writes_per_cycle,4
blida_tpe,bench_cycles,3933
blida_tpe,bench_vectors_per_site_cycle,1
blida_tpe,bench_window_end_ns,17715
blida_tpe,bench_window_start_ns,11715
blida_tpe,cell_area_um2,1.12664e+06
blida_tpe,core_area_um2,5.91263e+06
blida_tpe,die_area_um2,9.97549e+06
blida_tpe,excepted_endpoints,610
blida_tpe,exceptions,17
blida_tpe,hold_slack_ns,0.013656
blida_tpe,max_delays_ns,10
blida_tpe,period_ns,10
blida_tpe,power_mw,500.258
blida_tpe,setup_slack_ns,0.140949
blida_tpe,synth_cells,46213
blida_tpe,timed_endpoints,47842
blida_tpe,wire_length_um,5.13402e+06
