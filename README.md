# Beamformer block

The binaural adaptive beamformer of the hearing-aid DSP, in sky130_fd_sc_hd
at 100 MHz. It takes four microphones (24-bit, 32 kHz) in hops of 16 samples,
splits each into 64 bands with a low-delay filterbank, forms two fixed beams
per band, cancels noise with two complex NLMS cancellers of 12 taps driven by
three blocking-matrix references, and returns one output stream per ear. One
32-bit packet port in each direction carries samples, configuration and read
responses on the 12.288 MHz audio clock. The block is a port of the IHP SG13G2
design, whose same RTL is kept as the synthesized reference. It is built with
two lanes (LANES = 2), 81,665 synthesized cells and 14 SRAM macros, laid out
flat.

![Routed layout](runs/routed.png)

## Release 1.0

Release 1.0 is commit 434ddcc, tagged `v1.0`. Its release run (run rel,
[runs/release.rst](runs/release.rst)) was `make signoff` from a clean clone
with an empty build folder, alone, in 149 minutes: it rebuilt the layout
bit for bit as the whole sign-off run w2 had, and the sign-off command at its
release bars (`--release`) ended **SIGNOFF PASS** with 30 checks passed, its
figures equal to the record of w2. The project's own checks passed in the
same run. The block is signed off. The figures below are the release run's.
Later commits change only documents and records.

| Target | Specification | Release 1.0 (434ddcc, run rel) | Previous sign-off (d831b32) |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 10 ns, no negative slack | +0.714 ns (tt +2.49, ff +3.15 ns) | +0.051 ns (tt +2.26, ff +3.04 ns) |
| hold at ff_n40C_1v95 | no negative slack | +0.101 ns (ss +0.384, tt +0.189 ns), every mode | +0.084 ns |
| scan shift and capture at 25 MHz, 16 chains | 40 ns | setup +2.17 ns, hold +0.101 ns; all 28 macro selects held high (`make scan-shift`) | setup +2.36 ns, hold +0.084 ns |
| clock slew | 150 ps at tt | 106.9 ps | 107.3 ps |
| clock latency and skew (clk_core, ss) | port skew at most 0.5 ns | latency 6.22 ns, skew 0.70 ns, port skew 0.21 ns | 6.51 ns, 0.89 ns, 0.18 ns |
| slew and capacitance | cells' limits | no pin over at any corner (worst slew 0.51 ns at ss, limit 0.75) | no pin over |
| hop latency | 3,500 core cycles | 3,012 cycles (hop 3,209 cycles), bench `+test=workload` | 3,012 cycles |
| size | about 90,000 cells | 81,665 synthesized cells (sign-off counts 81,651), 138,040 placed with taps, buffers and repair | 80,915 |
| outline | rectangle, 1:1 to 1.4:1, 58% start; die at most 8,731,000 um2 | 3,393 x 2,573 um (8,730,493 um2), 1.32:1, 64.9% routed | the same outline, 64.4% |
| layers | signals met1 to met4 | no signal wire above met4; 0 router violations; wire 8.65 m | 8.31 m |
| static IR drop | 1.5% per rail (the block's share of 3%) | 0.89% on vccd1, 0.81% on vssd1 (estimate) | 0.90%, 0.84% |
| power (workload) | none set | 232.9 mW (estimate) | 232.7 mW |
| DRC, LVS, antenna | clean | clean (LVS with the SRAMs as black boxes; density not checked) | clean |
| equivalence | netlists equal to the RTL | synthesized and final netlist (scan held) proved, the reference's x as free values (`make equiv equiv-final`); sign-off equiv 6 of 6 | proved with x as don't-care |
| port check, 16 back-to-back hops | bit-identical | 528 words identical (`make port-compare`), `make four-state` 0 unknowns | identical |
| port check, kits apart | no cell of the other kit | passes (`make port-kits`) | passes |
| lines and branches covered | 90% | 99.41% of lines (1,187 of 1,194), 99.19% of branches (615 of 620) | 99.41%, 99.16% |
| toggles covered | none set | 92.45% of bits (21,462 of 23,215), `make toggle-coverage` | not measured |
| mutants caught | 85% of all, 70% of control | 86.7% of all (26 of 30), 80% of control (16 of 20) | 86.7%, 75% |
| CI time | 30 minutes aimed | 2,547 s (42 min) for the CI run of c21ef91 on a clean checkout; not yet measured at this commit | 56 minutes |

Figures of paths through the SRAMs, power and IR drop rest on the SRAMs'
typical-only model and are estimates. The records are
[runs/release.rst](runs/release.rst) (run rel), [runs/signoff.rst](runs/signoff.rst)
(run w2, with the table against d831b32), [runs/column_gaps.rst](runs/column_gaps.rst) and
[runs/closure_tree.rst](runs/closure_tree.rst). Chip integration takes the
views that `make handoff` builds from the release layout, with the notes in
[doc/integration.rst](doc/integration.rst).

## State

Closed since the sign-off of d831b32:

* The worst paths are read by class on sign-off's parasitics (`make
  worst-paths`, [runs/worst_paths.rst](runs/worst_paths.rst)). Each inner
  clock gate is placed at its registers before the tree is built, which
  took the worst class, a clock gate's enable, from +0.051 to +0.628 ns on
  the same netlist (run r1).
* The lane reads no array past its end (design review D13). Both proofs
  take the reference's x as free values, and a check bound into the bench
  stops any index that leaves its array (`make bench-sim`).
* Soft placement blockages keep the column gaps between the SRAMs free, so
  the changed netlist placed with less overflow than the old one and met
  setup with +0.714 ns (Beamformer floorplan, Channels). The closure now
  holds on two netlists (r1 and the release layout g1), and the flow's own
  figure after its ECO stage (+0.72 ns) is within 0.01 ns of sign-off's.
* The ECO stage ends on the timer's slew and capacitance report with the
  limit tightened by 12%, repairs, and fails if a pin stays over.
* The hand-off views give one SDC per mode, and each corner's Liberty view
  is held to the timer's own figures within 0.02 ns (`make handoff`).
* The specification and interface agree with the released RTL (`make
  check-interface` holds the port and register tables to it).

Open, each in the design review table:

* `and2_0` is still swapped for `and2_1` by the ECO stage (rows D12 and E4).
  Left out of synthesis and repair, the netlist placed with its clock nets
  crowded and failed the ECO stage's limit check (run g2: 11 clock pins at
  up to 0.77 ns against 0.66 ns). The swap holds npc.2: drc passed.
* After `rst_core_n` falls, `rx` takes up to three more words while the core
  is in reset, because the reset reaches the rx FIFO's write side through a
  synchronizer (row E10). The words belong to the cut packet and are
  dropped with it, and the interface says so. The requirement that no port
  accepts a transfer while the logic behind it is in reset holds only if
  the FIFO's write side counts as that logic. Not changed for 1.0.
* The Liberty views carry the 5% derate on setup and hold but not on clock
  to output and clock insertion (up to 0.50 ns at ss on `scan_out`), which
  the integration notes tell the chip to add.
* The clock latency (6.22 ns at ss) is about 1.8 ns over the floor derived
  in the floorplan document, and the west macros have no branch of their
  own.
* CI takes 42 minutes against its 30-minute aim. Its long pole is sign-off's
  routing check after the flow (row E7).
* Of the mutant run's eight survivors, none changes the ports within the
  specification; each is argued in [tb/README.rst](tb/README.rst).
* Sign-off's crossings check lists `rst_core_n` with a reason and does not
  verify it, and does not search the shift mode. drc does not check density,
  and lvs treats the SRAMs as black boxes.

RTL freeze is declared at commit 6cf027b (Beamformer block: specification,
section Size): 80,724 synthesized cells of 1,003,085 um2, 14 macros of
3,983,539 um2, a core of 3,372.72 x 2,551.36 um and a die of 3,392.96 x
2,573.12 um at the 58% starting utilization. Two RTL changes followed in the
same outline: at 96923aa for the scan shift check's finding (row D6), and
the bounded lane indexes (row D13), which give 81,665 cells.

## Building and testing

The project needs the sign-off command `signoff` and the tools named in
[tools/README.rst](tools/README.rst), which says which tool runs each step.
Everything is built under `build/` from a clean checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, synthesis, the flow at full size through the ECO stage and fill, the early constraint check, layout checks, the project's own checks and equivalence |
| `make synth` | synthesis of the sky130 netlist (`make synth-ihp` for the IHP reference, `make synth-ihp-1-0` for the IHP reference of release 1.0's RTL) |
| `make layout` | floorplan, scan, power grid, placement and scan stitch to `build/layout/6_placed.odb` |
| `make final` | clock tree, routing, the ECO stage, fill and GDS to `build/layout/final.def` and `final.gds` |
| `make handoff` | the hand-off views of the routed layout: GDS, abstract LEF, Liberty and SPEF at three corners, netlist, SDC of each mode, pin order |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command at its release bars and the project's own checks; run it alone |
| `make worst-paths` | the worst setup and hold paths of every mode by class, on a routed layout with a sign-off run's parasitics ([runs/worst_paths.rst](runs/worst_paths.rst)) |
| `make power-report` | power by class, by unit, by clock branch and per hop from a sign-off run's power check (`POWER_SIGNOFF`, by default the whole run's), held to add up to `power_mw` ([runs/power_1_0.rst](runs/power_1_0.rst)) |
| `make power-inuse`, `make power-idle` | sign-off's power check alone over one hop period of the real-rate run and between its hops, then the report of each |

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
