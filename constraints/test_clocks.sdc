# Clocks and ports shared by the shift and capture modes

set core_period 10.0
set test_period 40.0

# The pins clear every register through the reset synchronizers' bypass. The
# tester holds them static through shift and capture, so half a test cycle
# only bounds the tree that reaches every register.
set reset_bound [expr {0.5 * $test_period}]

# clk_core and clk_audio, both driven by the tester
create_clock -name clk_core -period $test_period [get_ports clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_audio -period $test_period [get_ports clk_audio]
set_clock_uncertainty -setup 1.20 [get_clocks clk_audio]
set_clock_uncertainty -hold 0.05 [get_clocks clk_audio]
