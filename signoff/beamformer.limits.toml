# Beamformer block, sky130_fd_sc_hd: the specification's limits
kind = "block"
kit = "sky130hd"

# Planned size, as a ceiling: twice the estimate of 90,000 cells
cells = 180000

# Static drop per rail: the block's share of the specification's 3%, since
# the chip's grid drops on top of it between its supply and the block's
# strap ends (Beamformer integration notes, Supplies)
[limits]
ir_drop_pct = 1.5

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_audio"
modes = ["func"]
period_ns = 81.38
uncertainty_ns = [0.05, 2.441]

# Test clocks, both ports driven at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Packet ports, audio clock, to the audio hub
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 36.6]
output_ns = [0.0, 32.6]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 36.6]
output_ns = [0.0, 32.6]

# Signals on met1 to met4, supply grid up to met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# IR analysis at the slow corner, counting 3 mW for each SRAM
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# Hop latency, from the workload run
[[goal]]
figure = "bench_hop_latency_cycles"
max = 3500

[[goal]]
figure = "bench_hop_cycles"

# Outline of the RTL freeze: the frozen netlist's cells and the 14 macros at
# the 58% starting utilization, 3,392.96 x 2,573.12 um of die
[[goal]]
figure = "die_area_um2"
max = 8731000

# Power at the workload, at the corner above: 20% under release 1.0's
# 232.9 mW (of which 42 mW is the 3 mW counted for each SRAM)
[[goal]]
figure = "power_mw"
max = 186

# The same cut on the standard cells alone, 20% under 1.0's 122.2 mW, since
# the SRAM's typical view charges every clock edge whether selected or not
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 98
