# Engine gate fed by clk_core and held open by its test enable, so the engine clock runs while the root gate is closed
/^    clock_gate u_gate_engine (/,/);/{
s/\.clk         (root_clk)/.clk         (clk_core)/
s/\.test_enable (scan_en)/.test_enable (1'b1)/
}
