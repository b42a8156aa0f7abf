name,figure,value
beamformer,bench_hop_cycles,3209
beamformer,bench_hop_latency_cycles,3012
beamformer,cell_area_um2,1.37919e+06
beamformer,cell_power_mw,72.2503
beamformer,core_area_um2,8.60502e+06
beamformer,die_area_um2,8.73049e+06
beamformer,excepted_endpoints,5414
beamformer,exceptions,26
beamformer,hold_slack_ns,0.08201
beamformer,max_delays_ns,30
beamformer,period_ns,10
beamformer,power_mw,123.908
beamformer,setup_slack_ns,0.247408
beamformer,synth_cells,81863
beamformer,timed_endpoints,130519
beamformer,wire_length_um,8.43186e+06
