name,figure,value
beamformer,bench_hop_cycles,3209
beamformer,bench_hop_latency_cycles,3012
beamformer,cell_area_um2,1.51121e+06
beamformer,core_area_um2,8.60502e+06
beamformer,die_area_um2,8.73049e+06
beamformer,excepted_endpoints,7146
beamformer,exceptions,26
beamformer,hold_slack_ns,0.100975
beamformer,max_delays_ns,30
beamformer,period_ns,10
beamformer,power_mw,233.12
beamformer,setup_slack_ns,0.387534
beamformer,synth_cells,80710
beamformer,timed_endpoints,173778
beamformer,wire_length_um,8.40339e+06
