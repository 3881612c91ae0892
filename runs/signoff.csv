name,figure,value
acq,bench_snapshot_cycles,168411
acq,cell_area_um2,13395.7
acq,core_area_um2,41115.6
acq,die_area_um2,43677
acq,excepted_endpoints,836
acq,exceptions,15
acq,hold_slack_ns,0.010003
acq,max_delays_ns,1
acq,period_ns,1
acq,power_mw,48.4952
acq,setup_slack_ns,0.060381
acq,synth_cells,75631
acq,timed_endpoints,50861
acq,wire_length_um,655670
acq_eco,bench_snapshot_cycles,168411
acq_eco,cell_area_um2,13783.8
acq_eco,core_area_um2,41115.6
acq_eco,die_area_um2,43677
acq_eco,excepted_endpoints,836
acq_eco,exceptions,15
acq_eco,hold_slack_ns,0.01976
acq_eco,max_delays_ns,1
acq_eco,period_ns,1
acq_eco,power_mw,48.6539
acq_eco,setup_slack_ns,0.022384
acq_eco,synth_cells,75631
acq_eco,timed_endpoints,50861
acq_eco,wire_length_um,659656
acq_meco,bench_snapshot_cycles,168411
acq_meco,cell_area_um2,13625.6
acq_meco,core_area_um2,41115.6
acq_meco,die_area_um2,43677
acq_meco,excepted_endpoints,808
acq_meco,exceptions,15
acq_meco,hold_slack_ns,0.02013
acq_meco,max_delays_ns,1
acq_meco,period_ns,1
acq_meco,power_mw,48.6224
acq_meco,setup_slack_ns,0.022495
acq_meco,synth_cells,75516
acq_meco,timed_endpoints,50759
acq_meco,wire_length_um,664669
