# Scan input of the hop cycle counter's bit 5 tied low, which cuts its chain
/^ sky130_fd_sc_hd__s[a-z]*df[a-z]*_[0-9] \\u_hop\.cycle_count\[5\]\$/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
