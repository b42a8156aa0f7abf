# Test enable of the filterbank engine's clock gate tied low, which stops its flops in shift
/^ sky130_fd_sc_hd__sdlclkp_[0-9] \\u_gate_engine\.u_cell /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
