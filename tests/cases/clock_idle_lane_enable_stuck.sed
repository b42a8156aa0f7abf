# Lane gate enables held high by the hop term, so the lanes and the root gate never close between hops
s/assign lane_enable = {LANES{in_reset | hop_running | sweep_active | command_sweep}}/assign lane_enable = {LANES{1'b1 | sweep_active | command_sweep}}/
