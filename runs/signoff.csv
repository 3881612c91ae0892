name,figure,value
acq,bench_snapshot_cycles,168411
acq,cell_area_um2,13359.9
acq,core_area_um2,41115.6
acq,die_area_um2,43677
acq,excepted_endpoints,806
acq,exceptions,15
acq,hold_slack_ns,0.016029
acq,max_delays_ns,1
acq,period_ns,1
acq,power_mw,48.5913
acq,setup_slack_ns,0.065724
acq,synth_cells,75765
acq,timed_endpoints,50756
acq,wire_length_um,661371
acq_eco,bench_snapshot_cycles,168411
acq_eco,cell_area_um2,13625.6
acq_eco,core_area_um2,41115.6
acq_eco,die_area_um2,43677
acq_eco,excepted_endpoints,806
acq_eco,exceptions,15
acq_eco,hold_slack_ns,0.02013
acq_eco,max_delays_ns,1
acq_eco,period_ns,1
acq_eco,power_mw,48.6208
acq_eco,setup_slack_ns,0.022495
acq_eco,synth_cells,75765
acq_eco,timed_endpoints,50756
acq_eco,wire_length_um,664430
