name,figure,value
acq,bench_snapshot_cycles,168411
acq,cell_area_um2,12741.1
acq,core_area_um2,40049.5
acq,die_area_um2,42578.3
acq,excepted_endpoints,818
acq,exceptions,16
acq,hold_slack_ns,0.008301
acq,max_delays_ns,1
acq,period_ns,1
acq,power_mw,68.3279
acq,setup_slack_ns,0.025047
acq,synth_cells,74155
acq,timed_endpoints,49543
acq,wire_length_um,624925
