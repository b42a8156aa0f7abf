# Functional mode: clk_core at 100 MHz, clk_audio at 12.288 MHz

set constraints [file dirname [info script]]
set core_period 10.0
set reset_bound $core_period

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_audio
create_clock -name clk_audio -period 81.38 [get_ports clk_audio]
set_clock_uncertainty -setup 2.441 [get_clocks clk_audio]
set_clock_uncertainty -hold 0.05 [get_clocks clk_audio]

# Mode pins
# The chip holds both low in function, which turns off the scan muxes, the
# clock gates' test enables and the reset synchronizers' bypass.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# Packet ports, against the audio hub's registers
set audio [at_mean_arrival clk_audio]
set packet_inputs [get_ports {rx_valid rx_data[*] tx_ready}]
set packet_outputs [get_ports {rx_ready tx_valid tx_data[*]}]
set_input_delay {*}$audio -max 36.6 $packet_inputs
set_input_delay {*}$audio -min 0.0 $packet_inputs
set_output_delay {*}$audio -max 32.6 $packet_outputs
set_output_delay {*}$audio -min 0.0 $packet_outputs

# Scan ports
# The chains stay in place in function, with their ports idle, and we keep them
# timed at a fifth of the period on each side so that no endpoint goes
# unconstrained.
set core [at_mean_arrival clk_core]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# Chain 15 holds the audio domain.
set_input_delay {*}$audio -max 16.0 [get_ports {scan_in[15]}]
set_input_delay {*}$audio -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$audio -max 16.0 [get_ports {scan_out[15]}]
set_output_delay {*}$audio -min 0.0 [get_ports {scan_out[15]}]

source $constraints/crossings.sdc
