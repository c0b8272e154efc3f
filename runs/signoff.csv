name,figure,value
iliamna_fec,bench_latency_cycles,40901
iliamna_fec,cell_area_um2,592562
iliamna_fec,core_area_um2,5.97061e+06
iliamna_fec,die_area_um2,6.07705e+06
iliamna_fec,excepted_endpoints,31434
iliamna_fec,exceptions,12
iliamna_fec,hold_slack_ns,0.133318
iliamna_fec,max_delays_ns,12.5
iliamna_fec,period_ns,12.5
iliamna_fec,power_mw,87.5317
iliamna_fec,setup_slack_ns,2.20255
iliamna_fec,synth_cells,46105
iliamna_fec,timed_endpoints,80473
iliamna_fec,wire_length_um,3.75072e+06
iliamna_fec_90,bench_latency_cycles,40901
iliamna_fec_90,cell_area_um2,592562
iliamna_fec_90,core_area_um2,5.97061e+06
iliamna_fec_90,die_area_um2,6.07705e+06
iliamna_fec_90,excepted_endpoints,31434
iliamna_fec_90,exceptions,12
iliamna_fec_90,hold_slack_ns,0.133318
iliamna_fec_90,max_delays_ns,11.111
iliamna_fec_90,period_ns,11.111
iliamna_fec_90,power_mw,93.9036
iliamna_fec_90,setup_slack_ns,0.813551
iliamna_fec_90,synth_cells,46105
iliamna_fec_90,timed_endpoints,80473
iliamna_fec_90,wire_length_um,3.75072e+06
iliamna_fec_90_eco,bench_latency_cycles,40901
iliamna_fec_90_eco,cell_area_um2,592562
iliamna_fec_90_eco,core_area_um2,5.97061e+06
iliamna_fec_90_eco,die_area_um2,6.07705e+06
iliamna_fec_90_eco,excepted_endpoints,31434
iliamna_fec_90_eco,exceptions,12
iliamna_fec_90_eco,hold_slack_ns,0.133296
iliamna_fec_90_eco,max_delays_ns,11.111
iliamna_fec_90_eco,period_ns,11.111
iliamna_fec_90_eco,power_mw,93.9154
iliamna_fec_90_eco,setup_slack_ns,0.812768
iliamna_fec_90_eco,synth_cells,46012
iliamna_fec_90_eco,timed_endpoints,79447
iliamna_fec_90_eco,wire_length_um,3.75267e+06
iliamna_fec_90_ring,bench_latency_cycles,40901
iliamna_fec_90_ring,cell_area_um2,592562
iliamna_fec_90_ring,core_area_um2,5.97061e+06
iliamna_fec_90_ring,die_area_um2,6.07705e+06
iliamna_fec_90_ring,excepted_endpoints,31410
iliamna_fec_90_ring,exceptions,12
iliamna_fec_90_ring,hold_slack_ns,0.133296
iliamna_fec_90_ring,max_delays_ns,11.111
iliamna_fec_90_ring,period_ns,11.111
iliamna_fec_90_ring,power_mw,93.8776
iliamna_fec_90_ring,setup_slack_ns,0.813436
iliamna_fec_90_ring,synth_cells,46975
iliamna_fec_90_ring,timed_endpoints,79429
iliamna_fec_90_ring,wire_length_um,3.7649e+06
iliamna_fec_eco,bench_latency_cycles,40901
iliamna_fec_eco,cell_area_um2,592562
iliamna_fec_eco,core_area_um2,5.97061e+06
iliamna_fec_eco,die_area_um2,6.07705e+06
iliamna_fec_eco,excepted_endpoints,31434
iliamna_fec_eco,exceptions,12
iliamna_fec_eco,hold_slack_ns,0.133296
iliamna_fec_eco,max_delays_ns,12.5
iliamna_fec_eco,period_ns,12.5
iliamna_fec_eco,power_mw,87.5421
iliamna_fec_eco,setup_slack_ns,2.20177
iliamna_fec_eco,synth_cells,46012
iliamna_fec_eco,timed_endpoints,79447
iliamna_fec_eco,wire_length_um,3.75267e+06
iliamna_fec_ring,bench_latency_cycles,40901
iliamna_fec_ring,cell_area_um2,592562
iliamna_fec_ring,core_area_um2,5.97061e+06
iliamna_fec_ring,die_area_um2,6.07705e+06
iliamna_fec_ring,excepted_endpoints,31410
iliamna_fec_ring,exceptions,12
iliamna_fec_ring,hold_slack_ns,0.133296
iliamna_fec_ring,max_delays_ns,12.5
iliamna_fec_ring,period_ns,12.5
iliamna_fec_ring,power_mw,87.5138
iliamna_fec_ring,setup_slack_ns,2.20243
iliamna_fec_ring,synth_cells,46975
iliamna_fec_ring,timed_endpoints,79429
iliamna_fec_ring,wire_length_um,3.7649e+06
