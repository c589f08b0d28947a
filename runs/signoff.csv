name,figure,value
acq_partition,bench_peak_from_ns,9156.6
acq_partition,bench_peak_to_ns,12653.4
acq_partition,bench_set_cycles,2.667
acq_partition,cell_area_um2,340302
acq_partition,core_area_um2,895459
acq_partition,die_area_um2,937631
acq_partition,excepted_endpoints,4884
acq_partition,exceptions,6
acq_partition,hold_slack_ns,0.040327
acq_partition,max_delays_ns,20
acq_partition,period_ns,7.27
acq_partition,power_mw,33.6503
acq_partition,setup_slack_ns,0.809107
acq_partition,synth_cells,15344
acq_partition,timed_endpoints,15965
acq_partition,wire_length_um,1.07174e+06
acq_top,bench_peak_from_ns,9156.6
acq_top,bench_peak_to_ns,12653.4
acq_top,bench_set_cycles,2.667
acq_top,cell_area_um2,568448
acq_top,core_area_um2,5.47551e+06
acq_top,die_area_um2,5.60922e+06
acq_top,excepted_endpoints,3352
acq_top,exceptions,8
acq_top,hold_slack_ns,0.08058
acq_top,max_delays_ns,27
acq_top,period_ns,7.27
acq_top,power_mw,166.887
acq_top,setup_slack_ns,0.012229
acq_top,synth_cells,19528
acq_top,timed_endpoints,18490
acq_top,wire_length_um,3.3256e+06
