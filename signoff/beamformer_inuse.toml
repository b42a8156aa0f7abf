# Power at the real hop rate: one hop period of the real-rate run
include = ["signoff/beamformer.toml"]

# One period of 50,000 core cycles, from the idle time before hop 1 to the
# same point before hop 2. In the RTL run (make power-window) hop 1's input
# starts at 587.1 us and its output ends at 624.9 us, and the root gate is
# closed from 124.5 to 587.2 us and from 624.5 to 1,087.2 us, so both ends
# lie far inside idle time.
[power]
workload = "test=real_rate"
from_ns = 355000
to_ns = 855000
