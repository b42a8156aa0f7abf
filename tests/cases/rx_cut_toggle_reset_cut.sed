# Ties the reset pin of the packet port's rx cut toggle high. A toggle of an
# unknown value stays unknown, so the core never sees a known cut event.
/u_packet\.rx_cut_toggle\$/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
