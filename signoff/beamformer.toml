include = ["signoff/beamformer.limits.toml", "signoff/power_sources.toml"]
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
# a run-time copy of the kit's LEF with antenna gate areas on its inputs
lef = "$layout_dir/kit/sky130_sram_2kbyte_1rw1r_32x512_8.antenna.lef"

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

# Clock-domain crossings (Beamformer block: specification, Resets and the link)
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_audio_n", "u_rx_fifo.words"]
reason = "test_mode bypasses the reset synchronizers and the tester holds both reset pins static through shift and capture; in capture the FIFO read side's select comes from scan-loaded registers, not from a transfer between the clocks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_audio_link.u_other_sync.stage_1", "u_core_link.u_link_sync.stage_1", "u_core_link.u_link_sync.stage_2", "u_core_reset.stage_1", "u_core_reset.stage_2"]
reason = "the audio side takes the core reset pin through a two-stage synchronizer; with the audio link reset asserted, the pin asserts the core's own and link reset synchronizers asynchronously, and their release takes two flip-flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_audio_n"]
to = ["u_audio_link.u_link_sync.stage_1", "u_audio_link.u_link_sync.stage_2", "u_audio_reset.stage_1", "u_audio_reset.stage_2"]
reason = "the audio reset pin asserts the audio side's own and link reset synchronizers asynchronously and is released through two flip-flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_audio_link.u_link_sync.stage_2", "u_core_link.u_link_sync.stage_2"]
reason = "the audio link reset asserts the core's reset synchronizers asynchronously while rst_core_n is low and is released through their two flip-flops; the core side takes the audio link reset through a two-stage synchronizer on its own clock, in assertion and release, and each FIFO side sees the other side's link reset the same way"

[[crossing]]
scheme = "synchroniser"
from = ["u_hop.link_ready", "u_packet.rx_cut_toggle", "u_packet.tx_cut_toggle", "u_rx_fifo.rd_gray", "u_rx_fifo.wr_gray", "u_tx_fifo.rd_gray", "u_tx_fifo.wr_gray"]
reason = "FIFO Gray pointers, the core's link-ready flag for rx_ready and the packet port's cut toggles, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.words"]
to = ["u_packet.tx_data"]
reason = "a tx FIFO word is read only after its write pointer has passed the two-stage synchronizer into clk_audio"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.words"]
reason = "an rx FIFO word is read only after its write pointer has passed the two-stage synchronizer into clk_core"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock-gate branches"

# Scan, inserted after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement; the RTL has the scan ports with its outputs tied low"

# The SRAM's address and mask pins carry a 0.04 ns slew limit in its typical
# view that no cell of the kit meets; the SDC holds them to 0.75 ns instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the macro's Liberty limits address and mask slew to 0.04 ns, below any kit cell's output slew into this load; setup and hold of these pins are flat across the view's slew axis"
