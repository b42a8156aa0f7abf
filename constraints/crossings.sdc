# Paths between clk_core and clk_audio, and from the reset pins
#
# The two clocks are asynchronous and get no clock groups. Each path between
# them is bounded by set_max_delay -ignore_clock_latency, and its hold check is
# removed because the receiving side never samples it on a known edge. Without
# these bounds the paths would be timed as synchronous, and the two clocks'
# edges come within 0.02 ns of each other (29 x 81.38 ns against 236 x 10 ns).
# The bounds are set from the functional core period, also in the test modes,
# so that the layout meets one target in every mode.

set pointer_bound $core_period
set word_bound [expr {0.8 * $core_period}]
set flag_bound $core_period

# FIFO Gray pointers
# Each pointer changes one bit a step, and the other side takes it through a
# two-stage synchronizer. Its bits must arrive within one core period of each
# other, the shortest period on either side, so that a sample never mixes two
# steps.
set gray_pointers [get_cells {*.wr_gray[* *.rd_gray[*}]
set gray_first_stages [get_pins {*_gray_sync.stage_1[*/D}]
set_max_delay $pointer_bound -ignore_clock_latency -from $gray_pointers -to $gray_first_stages
set_false_path -hold -from $gray_pointers -to $gray_first_stages

# FIFO words
# A word is written one edge before its pointer moves, and the read side uses
# it only after the pointer has passed two of its own edges. Bounding the word
# to 0.8 core periods keeps it ahead of the pointer with room for setup.
set rx_words [get_cells *u_rx_fifo.words*]
set_max_delay $word_bound -ignore_clock_latency -from $rx_words -to [get_clocks clk_core]
set_false_path -hold -from $rx_words -to [get_clocks clk_core]

set tx_words [get_cells *u_tx_fifo.words*]
set_max_delay $word_bound -ignore_clock_latency -from $tx_words -to [get_clocks clk_audio]
set_false_path -hold -from $tx_words -to [get_clocks clk_audio]

# Reset of the other domain
# Each link reset takes the other domain's own reset through a two-stage
# synchronizer, in assertion and in release.
set other_reset_stages [get_pins {*u_other_sync.stage_1*/D}]
set_max_delay $flag_bound -ignore_clock_latency -to $other_reset_stages
set_false_path -hold -to $other_reset_stages

# Link status into the packet port
# The core's flag that its link reset is released and the sweep has ended
# qualifies rx_ready through a two-stage synchronizer on clk_audio.
set ready_stages [get_pins {*u_ready_sync.stage_1*/D}]
set_max_delay $flag_bound -ignore_clock_latency -to $ready_stages
set_false_path -hold -to $ready_stages

# Reset pins
# Both pins are asserted asynchronously. In function they reach only the reset
# synchronizers' clears, whose release is retimed on the domain's own clock. In
# the test modes they clear every register through the synchronizers' bypass.
set reset_pins [get_ports {rst_core_n rst_audio_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
