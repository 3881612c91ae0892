name,figure,value
acq,bench_snapshot_cycles,168411
acq,cell_area_um2,13276.5
acq,core_area_um2,41115.6
acq,die_area_um2,43677
acq,excepted_endpoints,806
acq,exceptions,15
acq,hold_slack_ns,0.015004
acq,max_delays_ns,1
acq,period_ns,1
acq,power_mw,48.562
acq,setup_slack_ns,0.050842
acq,synth_cells,75765
acq,timed_endpoints,50756
acq,wire_length_um,661286
acq_eco,bench_snapshot_cycles,168411
acq_eco,cell_area_um2,13432.6
acq_eco,core_area_um2,41115.6
acq_eco,die_area_um2,43677
acq_eco,excepted_endpoints,806
acq_eco,exceptions,15
acq_eco,hold_slack_ns,0.019103
acq_eco,max_delays_ns,1
acq_eco,period_ns,1
acq_eco,power_mw,48.6102
acq_eco,setup_slack_ns,0.01596
acq_eco,synth_cells,75765
acq_eco,timed_endpoints,50756
acq_eco,wire_length_um,662601
