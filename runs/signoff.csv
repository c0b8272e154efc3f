name,figure,value
iliamna_fec,bench_latency_cycles,40901
iliamna_fec,cell_area_um2,586526
iliamna_fec,core_area_um2,5.97061e+06
iliamna_fec,die_area_um2,6.07705e+06
iliamna_fec,excepted_endpoints,15828
iliamna_fec,exceptions,10
iliamna_fec,hold_slack_ns,0.122194
iliamna_fec,max_delays_ns,12.5
iliamna_fec,period_ns,12.5
iliamna_fec,power_mw,89.6505
iliamna_fec,setup_slack_ns,0.855081
iliamna_fec,synth_cells,42488
iliamna_fec,timed_endpoints,53765
iliamna_fec,wire_length_um,3.80526e+06
