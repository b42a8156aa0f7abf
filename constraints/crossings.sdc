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
set word_bound $core_period
set flag_bound $core_period

# FIFO Gray pointers
# Each pointer changes one bit a step, and the other side takes it through a
# two-stage synchronizer. Its bits must arrive within one core period of each
# other, the shortest period on either side, so that a sample never mixes two
# steps.
set gray_pointers [get_cells {u_rx_fifo?wr_gray* u_rx_fifo?rd_gray* u_tx_fifo?wr_gray* u_tx_fifo?rd_gray*}]
set gray_first_stages [get_pins {u_rx_fifo?u_*_gray_sync?stage_1*/D u_tx_fifo?u_*_gray_sync?stage_1*/D}]
set_max_delay $pointer_bound -ignore_clock_latency -from $gray_pointers -to $gray_first_stages
set_false_path -hold -from $gray_pointers -to $gray_first_stages

# FIFO words
# A word and its pointer step leave on the same write edge, and the read side
# uses the word only after the pointer has passed its two synchronizer stages
# and the empty flag, three read edges later. The word therefore gets the same
# one-period bound as the read pointer's own path through the output mux.
set rx_words [get_cells u_rx_fifo?words*]
set_max_delay $word_bound -ignore_clock_latency -from $rx_words -to [get_clocks clk_core]
set_false_path -hold -from $rx_words -to [get_clocks clk_core]

# The tx FIFO's words go to the packet port's output register on clk_audio,
# under the same rule.
set tx_words [get_cells u_tx_fifo?words*]
set_max_delay $word_bound -ignore_clock_latency -from $tx_words -to [get_clocks clk_audio]
set_false_path -hold -from $tx_words -to [get_clocks clk_audio]

# Reset of the other domain
# The audio link takes the rst_core_n pin through a two-stage synchronizer,
# bounded with the reset pins below. The core link takes the audio link reset
# the same way on clk_core.
set audio_link_out [get_cells u_audio_link?u_link_sync?stage_2*]
set core_other_stage [get_pins u_core_link?u_other_sync?stage_1*/D]
set_max_delay $flag_bound -ignore_clock_latency -from $audio_link_out -to $core_other_stage
set_false_path -hold -from $audio_link_out -to $core_other_stage

# Core reset request
# The audio link reset also asserts the core's own and link reset
# synchronizers while rst_core_n is low, so the core enters reset just after
# the clk_audio edge at which rx_ready falls. Only its assertion acts there:
# the audio link is released only after it has seen rst_core_n high, by which
# time the pin has already released the request. The path is therefore
# asynchronous and gets the flag bound, with no removal check.
set core_reset_stages [get_cells {u_core_reset?stage_* u_core_link?u_link_sync?stage_*}]
set_max_delay $flag_bound -ignore_clock_latency -from $audio_link_out -to $core_reset_stages
set_false_path -hold -from $audio_link_out -to $core_reset_stages

# Link resets seen by the other side
# Each FIFO side clears its pointers only while it also sees the other side's
# link reset, which it takes through a two-stage synchronizer on its own clock.
set core_link_out [get_cells u_core_link?u_link_sync?stage_2*]
set core_link_seen [get_pins u_core_link_seen?stage_1*/D]
set audio_link_seen [get_pins u_audio_link_seen?stage_1*/D]
set_max_delay $flag_bound -ignore_clock_latency -from $core_link_out -to $core_link_seen
set_false_path -hold -from $core_link_out -to $core_link_seen
set_max_delay $flag_bound -ignore_clock_latency -from $audio_link_out -to $audio_link_seen
set_false_path -hold -from $audio_link_out -to $audio_link_seen

# Link status into the packet port
# Hop control's flag that the core link is out of reset and the sweep has
# ended qualifies rx_ready through a two-stage synchronizer on clk_audio.
set link_ready [get_cells u_hop?link_ready*]
set ready_stage [get_pins u_packet?u_ready_sync?stage_1*/D]
set_max_delay $flag_bound -ignore_clock_latency -from $link_ready -to $ready_stage
set_false_path -hold -from $link_ready -to $ready_stage

# Framing events into the core
# A cut rx or tx packet flips a toggle in the packet port, which the core
# takes through a two-stage synchronizer and turns into one count.
set cut_toggles [get_cells {u_packet?rx_cut_toggle* u_packet?tx_cut_toggle*}]
set event_stages [get_pins {u_rx_event?u_toggle_sync?stage_1*/D u_tx_event?u_toggle_sync?stage_1*/D}]
set_max_delay $flag_bound -ignore_clock_latency -from $cut_toggles -to $event_stages
set_false_path -hold -from $cut_toggles -to $event_stages

# Reset pins
# Both pins are asserted asynchronously. In function they reach only the reset
# synchronizers' clears, whose release is retimed on the domain's own clock. In
# the test modes they clear every register through the synchronizers' bypass.
set reset_pins [get_ports {rst_core_n rst_audio_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
