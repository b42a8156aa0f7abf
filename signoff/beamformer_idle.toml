# Power between hops, with the core's root clock gate closed
include = ["signoff/beamformer.toml"]

# Between hop 1's output and hop 2's input of the real-rate run. In the RTL
# run (make power-window) hop 1's output ends at 624.9 us, hop 2's input
# starts at 1,087.1 us, and the root gate is closed from 624.5 to 1,087.2 us.
# The window keeps at least 27 us from either end, well over the few
# microseconds by which the bench's random reset phases can move the hops.
[power]
workload = "test=real_rate"
from_ns = 660000
to_ns = 1060000
