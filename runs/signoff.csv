name,figure,value
iliamna_fec,bench_latency_cycles,40901
iliamna_fec,cell_area_um2,601438
iliamna_fec,core_area_um2,5.97061e+06
iliamna_fec,die_area_um2,6.07705e+06
iliamna_fec,excepted_endpoints,15926
iliamna_fec,exceptions,10
iliamna_fec,hold_slack_ns,0.079458
iliamna_fec,max_delays_ns,12.5
iliamna_fec,period_ns,12.5
iliamna_fec,power_mw,124.885
iliamna_fec,setup_slack_ns,0.422924
iliamna_fec,synth_cells,49876
iliamna_fec,timed_endpoints,52194
iliamna_fec,wire_length_um,4.02977e+06
iliamna_fec_eco,bench_latency_cycles,40901
iliamna_fec_eco,cell_area_um2,601548
iliamna_fec_eco,core_area_um2,5.97061e+06
iliamna_fec_eco,die_area_um2,6.07705e+06
iliamna_fec_eco,excepted_endpoints,15926
iliamna_fec_eco,exceptions,10
iliamna_fec_eco,hold_slack_ns,0.079458
iliamna_fec_eco,max_delays_ns,12.5
iliamna_fec_eco,period_ns,12.5
iliamna_fec_eco,power_mw,124.885
iliamna_fec_eco,setup_slack_ns,0.422924
iliamna_fec_eco,synth_cells,49713
iliamna_fec_eco,timed_endpoints,52194
iliamna_fec_eco,wire_length_um,4.03042e+06
