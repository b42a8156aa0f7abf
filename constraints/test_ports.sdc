# Port delays in the shift and capture modes
#
# The tester applies inputs and strobes outputs 8 ns (a fifth of the test
# period) away from the clock edge on each side, which leaves 32 ns for the
# wires between the south edge and the first or last flip-flop of a chain.

set core [at_mean_arrival clk_core]
set audio [at_mean_arrival clk_audio]
set tester_delay [expr {0.2 * $test_period}]

# Scan chains 0 to 14, core domain
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $tester_delay $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $tester_delay $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# Scan chain 15, audio domain
set_input_delay {*}$audio -max $tester_delay [get_ports {scan_in[15]}]
set_input_delay {*}$audio -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$audio -max $tester_delay [get_ports {scan_out[15]}]
set_output_delay {*}$audio -min 0.0 [get_ports {scan_out[15]}]

# Scan enable
# Case analysis holds it in each mode. The delays stand for the tester's
# switch between shift and capture, which reaches both domains.
set_input_delay {*}$core -max $tester_delay [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$audio -max $tester_delay -add_delay [get_ports scan_en]
set_input_delay {*}$audio -min 0.0 -add_delay [get_ports scan_en]

# Packet ports, driven and strobed by the tester on clk_audio
set packet_inputs [get_ports {rx_valid rx_data[*] tx_ready}]
set packet_outputs [get_ports {rx_ready tx_valid tx_data[*]}]
set_input_delay {*}$audio -max $tester_delay $packet_inputs
set_input_delay {*}$audio -min 0.0 $packet_inputs
set_output_delay {*}$audio -max $tester_delay $packet_outputs
set_output_delay {*}$audio -min 0.0 $packet_outputs
