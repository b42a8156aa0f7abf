# Port 0 select of the first history macro tied low, so that shift writes it
/^ sky130_sram_2kbyte_1rw1r_32x512_8 \\u_hist0\.u_macro /,/;/s/\.csb0([^)]*)/.csb0(1'b0)/
