include = "signoff/beamformer.limits.toml"
design = "design.json"
patience = 3

[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

[files]
synth = "$synth_dir/beamformer.v"
def = "$layout_dir/final.def"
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
