# Beamformer block

The binaural adaptive beamformer of the hearing-aid DSP, in sky130_fd_sc_hd
at 100 MHz. It takes four microphones (24-bit, 32 kHz) in hops of 16 samples,
splits each into 64 bands with a low-delay filterbank, forms two fixed beams
per band, cancels noise with two complex NLMS cancellers of 12 taps driven by
three blocking-matrix references, and returns one output stream per ear. One
32-bit packet port in each direction carries samples, configuration and read
responses on the 12.288 MHz audio clock. The block is a port of the IHP SG13G2
design, whose same RTL is kept as the synthesized reference. It is built with
two lanes (LANES = 2), about 81,000 cells and 14 SRAM macros, laid out flat.

![Routed layout](runs/routed.png)

## Targets and results

The block is **signed off**: the whole sign-off run (`signoff run`, record in
[runs/signoff.rst](runs/signoff.rst), `runs/signoff.csv`) on the routed
layout of commit d831b32 (RTL of 96923aa) ended SIGNOFF PASS with 29 checks
passed. The figures come from that run unless the row names another.
Figures of paths through the SRAMs, power and IR drop rest on the SRAMs'
typical-only model and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 10 ns, no negative slack | +0.051 ns (every mode and corner met; tt +2.26 ns, ff +3.04 ns) | sign-off run |
| hold at ff_n40C_1v95 | no negative slack | +0.084 ns (shift +0.084 ns) | sign-off run |
| scan shift at 25 MHz, 16 chains | 40 ns | setup +2.36 ns, hold +0.084 ns; chains 0 to 14 of 1,259 to 1,260 flops, chain 15 of 623; all 28 macro selects held high | sign-off run, `make scan-shift` |
| clock slew | 150 ps at tt | 107.3 ps worst; latency 6.51 ns, skew 0.89 ns | sign-off run (clocks) |
| slew and capacitance | cells' limits | no pin over at any corner | sign-off run (electrical) |
| hop latency | 3,500 core cycles | 3,012 cycles (hop 3,209 cycles) | bench `+test=workload` |
| size | about 90,000 cells | 80,915 cells at LANES = 2 (133,593 at LANES = 4, before the macro hold) | synthesis |
| outline | rectangle, 1:1 to 1.4:1, 58% start | 3,393 x 2,573 um (8.73 mm2), 1.32:1, 58% start (held since the RTL freeze, 58.01% now), 64.4% routed | sign-off run |
| pins | packets and clocks west, scan south | all on their edges | `make check-floorplan`, pin order |
| layers | signals met1 to met4 | no signal wire above met4; 0 opens, 0 shorts, 0 router violations | sign-off run (routing) |
| static IR drop | 3% per rail | 0.90% (14.5 mV) on vccd1, 0.84% on vssd1, at 233 mW (estimate) | sign-off run (ir) |
| DRC and LVS | clean | clean | sign-off run |
| antenna | none | no net over the ratio | sign-off run (antenna) |
| equivalence | netlists equal to the RTL | synthesized netlist and final netlist (scan held) proved | `make equiv equiv-final` in the CI run of d831b32 (whole CI 56 min, clean checkout, same final DEF as the sign-off run) |
| port check, 16 back-to-back hops | bit-identical | identical, 528 words | `make port-compare` on the routed netlist |
| port check, kits apart | no cell of the other kit | passes | `make port-kits` |

## State

Closed: timing in every mode at every corner, the electrical limits, the
clocks, DRC, LVS, antenna, routing and IR drop at sign-off, and the
project's own checks on the final layout (scan shift through all 16 chains
with every macro held deselected, the four-state run, the floorplan check,
both port checks and both equivalence proofs). The last change deselects
every SRAM while `scan_en` is high, so a scan shift no longer writes the
memories at random ([runs/scan_hold.rst](runs/scan_hold.rst)). Setup at ss
is met by 0.051 ns, against 0.388 ns on the layout before that change.

Open, each in `signoff/pending` or the design review table:

* the locked IR-drop limit gives the block the whole 3% per rail, although
  the chip's grid drops on top of it; the block holds itself to half
  (integration notes) and is listed for that reason;
* the RTL can read past the end of four lane arrays from index states that
  operation never reaches, so the equivalence proofs take those reads as
  don't-care.
* the ECO stage reads no slew after its last reroute, so a net that the
  router lengthens there is seen first at sign-off (a repair buffer's net at
  1.075 ns in run h2 of [runs/scan_hold.rst](runs/scan_hold.rst)); the
  signed-off layout has no such net.

RTL freeze is declared at commit 6cf027b (Beamformer block: specification,
section Size): 80,724 synthesized cells of 1,003,085 um2, 14 macros of
3,983,539 um2, a core of 3,372.72 x 2,551.36 um and a die of 3,392.96 x
2,573.12 um at the 58% starting utilization. One RTL change followed, at
96923aa, for the scan shift check's finding (design review, row D6): 80,915
cells of 1,008,236 um2, in the same outline, which the floorplan now holds.

## Building and testing

The project needs the sign-off command `signoff` and the tools named in
[tools/README.rst](tools/README.rst), which says which tool runs each step.
Everything is built under `build/` from a clean checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, synthesis, the flow at full size through the ECO stage and fill, the early constraint check, layout checks, the project's own checks and equivalence |
| `make synth` | synthesis of the sky130 netlist (`make synth-ihp` for the IHP reference) |
| `make layout` | floorplan, scan, power grid, placement and scan stitch to `build/layout/6_placed.odb` |
| `make final` | clock tree, routing, the ECO stage, fill and GDS to `build/layout/final.def` and `final.gds` |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off run and the project's own checks |
| `make worst-paths` | the worst setup and hold paths of every mode by class, on a routed layout with a sign-off run's parasitics ([runs/worst_paths.rst](runs/worst_paths.rst)) |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, floorplan, design review, model, integration notes |
| `rtl/` | RTL; the kit wrappers are in `rtl/sky130/` and `rtl/ihp/` |
| `model/`, `tests/` | bit-exact reference model, the case generator and its cases |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and the IHP reference |
| `flow/` | the layout's Tcl stages and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
