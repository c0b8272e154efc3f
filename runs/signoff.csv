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
