# macro_clocks_on driven by the synchronized core reset itself, so the port clocks stop in the core reset and run on every edge out of it
s/assign macro_clocks_on = ~core_rst_n;/assign macro_clocks_on = core_rst_n;/
