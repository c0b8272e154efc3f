name,figure,value
iliamna_fec,bench_latency_cycles,40901
iliamna_fec,cell_area_um2,581194
iliamna_fec,core_area_um2,5.97061e+06
iliamna_fec,die_area_um2,6.07705e+06
iliamna_fec,excepted_endpoints,31452
iliamna_fec,exceptions,12
iliamna_fec,hold_slack_ns,0.138858
iliamna_fec,max_delays_ns,12.5
iliamna_fec,period_ns,12.5
iliamna_fec,power_mw,89.1815
iliamna_fec,setup_slack_ns,0.771224
iliamna_fec,synth_cells,42488
iliamna_fec,timed_endpoints,80579
iliamna_fec,wire_length_um,3.77907e+06
