name,figure,value
beamformer,bench_hop_cycles,3209
beamformer,bench_hop_latency_cycles,3012
beamformer,cell_area_um2,1.49561e+06
beamformer,core_area_um2,8.59585e+06
beamformer,die_area_um2,8.72126e+06
beamformer,excepted_endpoints,7122
beamformer,exceptions,26
beamformer,hold_slack_ns,0.101193
beamformer,max_delays_ns,30
beamformer,period_ns,10
beamformer,power_mw,228.052
beamformer,setup_slack_ns,-1.46753
beamformer,synth_cells,80500
beamformer,timed_endpoints,171996
beamformer,wire_length_um,8.30911e+06
