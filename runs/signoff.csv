name,figure,value
acq,bench_snapshot_cycles,168411
acq,cell_area_um2,13286.4
acq,core_area_um2,41115.6
acq,die_area_um2,43677
acq,excepted_endpoints,806
acq,exceptions,15
acq,hold_slack_ns,0.008423
acq,max_delays_ns,1
acq,period_ns,1
acq,power_mw,68.6406
acq,setup_slack_ns,0.050463
acq,synth_cells,77699
acq,timed_endpoints,50698
acq,wire_length_um,762732
acq_eco,bench_snapshot_cycles,168411
acq_eco,cell_area_um2,13340.2
acq_eco,core_area_um2,41115.6
acq_eco,die_area_um2,43677
acq_eco,excepted_endpoints,806
acq_eco,exceptions,15
acq_eco,hold_slack_ns,0.013136
acq_eco,max_delays_ns,1
acq_eco,period_ns,1
acq_eco,power_mw,68.6678
acq_eco,setup_slack_ns,0.011074
acq_eco,synth_cells,77699
acq_eco,timed_endpoints,50698
acq_eco,wire_length_um,762989
