name,figure,value
beamformer,bench_hop_cycles,3209
beamformer,bench_hop_latency_cycles,3012
beamformer,cell_area_um2,1.52429e+06
beamformer,core_area_um2,8.60502e+06
beamformer,die_area_um2,8.73049e+06
beamformer,excepted_endpoints,7150
beamformer,exceptions,26
beamformer,hold_slack_ns,0.101106
beamformer,max_delays_ns,30
beamformer,period_ns,10
beamformer,power_mw,232.937
beamformer,setup_slack_ns,0.713759
beamformer,synth_cells,81651
beamformer,timed_endpoints,173753
beamformer,wire_length_um,8.6452e+06
