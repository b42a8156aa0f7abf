name,figure,value
beamformer,bench_hop_cycles,3209
beamformer,bench_hop_latency_cycles,3012
beamformer,cell_area_um2,1.48059e+06
beamformer,core_area_um2,8.60502e+06
beamformer,die_area_um2,8.73049e+06
beamformer,excepted_endpoints,7146
beamformer,exceptions,26
beamformer,hold_slack_ns,0.083603
beamformer,max_delays_ns,30
beamformer,period_ns,10
beamformer,power_mw,232.697
beamformer,setup_slack_ns,0.050829
beamformer,synth_cells,80901
beamformer,timed_endpoints,173751
beamformer,wire_length_um,8.3052e+06
