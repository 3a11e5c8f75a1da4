name,figure,value
teesta_acq,bench_coarse_end_ns,265400
teesta_acq,bench_coarse_start_ns,54220
teesta_acq,bench_peak_end_ns,225157
teesta_acq,bench_peak_row,0
teesta_acq,bench_peak_start_ns,224697
teesta_acq,bench_segment_cycles,7079
teesta_acq,cell_area_um2,1.0997e+06
teesta_acq,core_area_um2,4.0512e+06
teesta_acq,die_area_um2,7.59002e+06
teesta_acq,excepted_endpoints,2820
teesta_acq,exceptions,31
teesta_acq,hold_slack_ns,0.021257
teesta_acq,max_delays_ns,34.6
teesta_acq,period_ns,7.3
teesta_acq,power_mw,177.829
teesta_acq,setup_slack_ns,0.432101
teesta_acq,synth_cells,119146
teesta_acq,timed_endpoints,28763
teesta_acq,wire_length_um,3.87946e+06
teesta_acq_145,bench_coarse_end_ns,253250
teesta_acq_145,bench_coarse_start_ns,54220
teesta_acq_145,bench_peak_end_ns,215793
teesta_acq_145,bench_peak_row,0
teesta_acq_145,bench_peak_start_ns,215359
teesta_acq_145,bench_segment_cycles,7079
teesta_acq_145,cell_area_um2,1.0997e+06
teesta_acq_145,core_area_um2,4.0512e+06
teesta_acq_145,die_area_um2,7.59002e+06
teesta_acq_145,excepted_endpoints,2820
teesta_acq_145,exceptions,31
teesta_acq_145,hold_slack_ns,0.021257
teesta_acq_145,max_delays_ns,33.8
teesta_acq_145,period_ns,6.9
teesta_acq_145,power_mw,187.991
teesta_acq_145,setup_slack_ns,0.032101
teesta_acq_145,synth_cells,119146
teesta_acq_145,timed_endpoints,28763
teesta_acq_145,wire_length_um,3.87946e+06
