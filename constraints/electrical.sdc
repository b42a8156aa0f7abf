# Port drivers, loads and derates for sky130_fd_sc_hd

# Clock ports
# The chip's clock tree ends in a buffer of drive 8 at most, so we take the
# largest such clock buffer.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_audio}]

# Data ports
# The audio hub, the tester and the chip's reset logic reach the block through
# repeaters. A buf_4 is a middle-sized repeater of the kit and gives the input
# slew that such a chip-level net has.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]

# Every output sees the input of a chip-level repeater (about 2.4 fF) and some
# 100 um of wire to it (about 17 fF), so 20 fF in all.
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the derate of the
# cells that are timed at their own corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew limit
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell of
# the kit meets, and the tools read a copy without that limit. Setup and hold
# of those pins do not change with slew across the view's tables, so they are
# held to this design-wide limit, half of the 1.5 ns that the cells allow.
set_max_transition 0.75 [current_design]
