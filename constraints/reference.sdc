# IHP SG13G2 reference: clk_core at 110 MHz, clk_audio at 12.288 MHz, function only

set constraints [file dirname [info script]]
set core_period 9.09
set reset_bound $core_period

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.27 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_audio
create_clock -name clk_audio -period 81.38 [get_ports clk_audio]
set_clock_uncertainty -setup 2.441 [get_clocks clk_audio]
set_clock_uncertainty -hold 0.05 [get_clocks clk_audio]

# Mode pins
# Function holds scan and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
# As for sky130, the middle repeater of the kit drives the inputs, the largest
# clock buffer of drive 8 at most drives the clocks, and outputs see 20 fF.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_audio}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Packet ports
set audio [at_mean_arrival clk_audio]
set packet_inputs [get_ports {rx_valid rx_data[*] tx_ready}]
set packet_outputs [get_ports {rx_ready tx_valid tx_data[*]}]
set_input_delay {*}$audio -max 36.6 $packet_inputs
set_input_delay {*}$audio -min 0.0 $packet_inputs
set_output_delay {*}$audio -max 32.6 $packet_outputs
set_output_delay {*}$audio -min 0.0 $packet_outputs

# Scan ports
# Idle in function, timed at a fifth of the period of their chain's clock.
set core [at_mean_arrival clk_core]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 1.8 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 1.8 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$audio -max 16.0 [get_ports {scan_in[15]}]
set_input_delay {*}$audio -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$audio -max 16.0 [get_ports {scan_out[15]}]
set_output_delay {*}$audio -min 0.0 [get_ports {scan_out[15]}]

source $constraints/crossings.sdc
