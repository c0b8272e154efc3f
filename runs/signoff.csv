name,figure,value
iliamna_fec,bench_latency_cycles,40901
iliamna_fec,cell_area_um2,584855
iliamna_fec,core_area_um2,5.97061e+06
iliamna_fec,die_area_um2,6.07705e+06
iliamna_fec,excepted_endpoints,31434
iliamna_fec,exceptions,12
iliamna_fec,hold_slack_ns,0.133274
iliamna_fec,max_delays_ns,12.5
iliamna_fec,period_ns,12.5
iliamna_fec,power_mw,87.5269
iliamna_fec,setup_slack_ns,2.20218
iliamna_fec,synth_cells,46105
iliamna_fec,timed_endpoints,80473
iliamna_fec,wire_length_um,3.74683e+06
iliamna_fec_90,bench_latency_cycles,40901
iliamna_fec_90,cell_area_um2,584855
iliamna_fec_90,core_area_um2,5.97061e+06
iliamna_fec_90,die_area_um2,6.07705e+06
iliamna_fec_90,excepted_endpoints,31434
iliamna_fec_90,exceptions,12
iliamna_fec_90,hold_slack_ns,0.133274
iliamna_fec_90,max_delays_ns,11.111
iliamna_fec_90,period_ns,11.111
iliamna_fec_90,power_mw,93.8982
iliamna_fec_90,setup_slack_ns,0.813182
iliamna_fec_90,synth_cells,46105
iliamna_fec_90,timed_endpoints,80473
iliamna_fec_90,wire_length_um,3.74683e+06
