name,figure,value
beamformer,bench_hop_cycles,3209
beamformer,bench_hop_latency_cycles,3012
beamformer,cell_area_um2,1.42948e+06
beamformer,cell_power_mw,75.8476
beamformer,core_area_um2,8.60502e+06
beamformer,die_area_um2,8.73049e+06
beamformer,excepted_endpoints,5430
beamformer,exceptions,26
beamformer,hold_slack_ns,0.073673
beamformer,max_delays_ns,30
beamformer,period_ns,10
beamformer,power_mw,127.508
beamformer,setup_slack_ns,0.120939
beamformer,synth_cells,76698
beamformer,timed_endpoints,130523
beamformer,wire_length_um,8.53792e+06
