include = "signoff/beamformer.limits.toml"
design = "design.json"
patience = 3

[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"
layout_stage = "final"

[files]
synth = "$synth_dir/beamformer.v"
def = "$layout_dir/$layout_stage.def"
gds = "$layout_dir/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Port budgets beyond the specification's packet ports, from Beamformer block:
# specification, section Ports and modes. The first entry that matches binds.
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "scan_*[15]"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
