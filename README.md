# Beamformer block

The binaural adaptive beamformer of the hearing-aid DSP, in sky130_fd_sc_hd
at 100 MHz. It takes four microphones (24-bit, 32 kHz) in hops of 16 samples,
splits each into 64 bands with a low-delay filterbank, forms two fixed beams
per band, cancels noise with two complex NLMS cancellers of 12 taps driven by
three blocking-matrix references, and returns one output stream per ear. One
32-bit packet port in each direction carries samples, configuration and read
responses on the 12.288 MHz audio clock. The block is a port of the IHP SG13G2
design, whose same RTL is kept as the synthesized reference. It is built with
two lanes (LANES = 2), about 82,000 cells and 14 SRAM macros, laid out flat.

![Routed layout](runs/routed.png)

## Targets and results

The figures come from the first whole sign-off run (`signoff run`, record in
[runs/signoff_first.rst](runs/signoff_first.rst), `runs/signoff.csv`) on the
routed layout of commit 28f5ebc, unless the row names another run. Figures of
paths through the SRAMs rest on their typical-only model and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 10 ns, no negative slack | -1.47 ns, 62 of 56,430 endpoints (host reads of lane banks) | sign-off run |
| same, with read data registered beside the macros | | -0.49 ns, 52 endpoints (lane update multiplier) | sign-off timing checks on the layout of 6cf027b |
| hold at ff_n40C_1v95 | no negative slack | +0.10 ns | sign-off run |
| scan shift at 25 MHz, 16 chains | 40 ns | setup +2.17 ns, hold +0.10 ns; 15 chains of 1,240 to 1,241 flops and one of 623 | sign-off run, `make scan-shift` |
| packet port budgets | 36.6 ns in, 32.6 ns out | constraints accepted, port register skew 0.26 ns | sign-off run |
| hop latency | 3,500 core cycles | 3,012 cycles (hop 3,209 cycles) | bench `+test=workload` |
| size | about 90,000 cells | 80,500 cells at LANES = 2 (133,593 at LANES = 4) | synthesis |
| outline | rectangle, 1:1 to 1.4:1, 58% start | 3,393 x 2,570 um (8.72 mm2), 1.32:1, 58% start, 64.6% routed | sign-off run |
| pins | packets and clocks west, scan south | all on their edges | `make check-floorplan`, pin order |
| layers | signals met1 to met4 | no signal wire on met5 | sign-off run (routing) |
| static IR drop | 3% per rail | 0.93% (14.8 mV) at 228 mW | sign-off run (ir) |
| DRC and LVS | clean | LVS clean; 4 npc.2 markers | sign-off run |
| antenna, slew, capacitance | none | 35 antenna nets, 232 slew and 6 capacitance pins | sign-off run |
| port check, 16 back-to-back hops | bit-identical | identical, 528 words | `make port-compare` on the routed netlist |
| port check, kits apart | no cell of the other kit | passes | `make port-kits` |

## State

The block is **not signed off**. The whole sign-off run passed 24 checks
(bench, gate simulation, coverage, mutants, equivalence, RTL match,
crossings, structure, placement, grid, macros, routing, LVS, power, IR drop,
constraints) and failed five, each listed with its figure and cause in
`signoff/pending`: setup at the slow corner, slew and capacitance, clock slew
at the typical corner, antennas and one DRC rule (npc.2). The project's own
checks pass: the scan shift through all 16 chains, the four-state run, the
floorplan check and both port checks. The equivalence checker gave no answer
on the whole block within its budget, which is listed too.

The worst setup paths are the host reads of the lane banks, which cross the
die in the half cycle after the SRAM's falling edge. The RTL at commit
6cf027b registers every macro's read data for the command unit beside the
macro; it passes the bench, coverage and mutants, and sign-off's timing checks on
its layout give -0.49 ns (84 slew pins, 96 clock pins over at tt), but it has
not had a whole sign-off run. RTL
freeze is therefore not declared. The next work is that run, a repair round
that closes the remaining setup and slew misses without router shorts, the
tie-cell padding for npc.2, and the antenna repair after rerouting.

The locked IR-drop limit gives the block the whole 3% per rail, although the
chip's grid drops on top of it; the block holds itself to half (integration
notes) and is listed as pending for that reason.

## Building and testing

The project needs the sign-off command `signoff` and the tools named in
[tools/README.rst](tools/README.rst), which says which tool runs each step.
Everything is built under `build/` from a clean checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, synthesis, the placed flow at full size, the early constraint check, layout checks and the project's own checks |
| `make synth` | synthesis of the sky130 netlist (`make synth-ihp` for the IHP reference) |
| `make layout` | floorplan, scan, power grid, placement and scan stitch to `build/layout/6_placed.odb` |
| `make final` | clock tree, routing, fill and GDS to `build/layout/final.def` and `final.gds` |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off run and the project's own checks |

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
