name,figure,value
blida_tpe,bench_bank_writes_per_cycle,4
blida_tpe,bench_cycles,3933
blida_tpe,bench_vectors_per_site_cycle,1
blida_tpe,bench_window_end_ns,17715
blida_tpe,bench_window_start_ns,11715
blida_tpe,cell_area_um2,1.11754e+06
blida_tpe,core_area_um2,5.91263e+06
blida_tpe,die_area_um2,9.97549e+06
blida_tpe,excepted_endpoints,642
blida_tpe,exceptions,17
blida_tpe,hold_slack_ns,0.082856
blida_tpe,max_delays_ns,10
blida_tpe,period_ns,10
blida_tpe,power_mw,500.04
blida_tpe,setup_slack_ns,0.083483
blida_tpe,synth_cells,46170
blida_tpe,timed_endpoints,48580
blida_tpe,wire_length_um,5.03494e+06
blida_tpe_eco,bench_bank_writes_per_cycle,4
blida_tpe_eco,bench_cycles,3933
blida_tpe_eco,bench_vectors_per_site_cycle,1
blida_tpe_eco,bench_window_end_ns,17715
blida_tpe_eco,bench_window_start_ns,11715
blida_tpe_eco,cell_area_um2,1.12564e+06
blida_tpe_eco,core_area_um2,5.91263e+06
blida_tpe_eco,die_area_um2,9.97549e+06
blida_tpe_eco,excepted_endpoints,642
blida_tpe_eco,exceptions,17
blida_tpe_eco,hold_slack_ns,0.082892
blida_tpe_eco,max_delays_ns,10
blida_tpe_eco,period_ns,10
blida_tpe_eco,power_mw,500.056
blida_tpe_eco,setup_slack_ns,0.085605
blida_tpe_eco,synth_cells,46182
blida_tpe_eco,timed_endpoints,48590
blida_tpe_eco,wire_length_um,5.04416e+06
blida_tpe_eco12,bench_bank_writes_per_cycle,4
blida_tpe_eco12,bench_cycles,3933
blida_tpe_eco12,bench_vectors_per_site_cycle,1
blida_tpe_eco12,bench_window_end_ns,17715
blida_tpe_eco12,bench_window_start_ns,11715
blida_tpe_eco12,cell_area_um2,1.12564e+06
blida_tpe_eco12,core_area_um2,5.91263e+06
blida_tpe_eco12,die_area_um2,9.97549e+06
blida_tpe_eco12,excepted_endpoints,642
blida_tpe_eco12,exceptions,17
blida_tpe_eco12,hold_slack_ns,0.082893
blida_tpe_eco12,max_delays_ns,10
blida_tpe_eco12,period_ns,10
blida_tpe_eco12,power_mw,500.072
blida_tpe_eco12,setup_slack_ns,0.086064
blida_tpe_eco12,synth_cells,46155
blida_tpe_eco12,timed_endpoints,48600
blida_tpe_eco12,wire_length_um,5.05103e+06
