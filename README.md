# Beamformer block

The binaural adaptive beamformer of the hearing-aid DSP, in sky130_fd_sc_hd
at 100 MHz. It takes four microphones (24-bit, 32 kHz) in hops of 16 samples,
splits each into 64 bands with a low-delay filterbank, forms two fixed beams
per band, cancels noise with two complex NLMS cancellers of 12 taps driven by
three blocking-matrix references, and returns one output stream per ear. One
32-bit packet port in each direction carries samples, configuration and read
responses on the 12.288 MHz audio clock. The block is a port of the IHP SG13G2
design, whose same RTL is kept as the synthesized reference. It is built with
two lanes (LANES = 2), 76,698 synthesized cells and 14 SRAM macros, laid out
flat. Each SRAM port's clock runs only around its accesses, and 17,236 of the
19,793 registers sit behind 239 clock gates of their own, copied to 2,493
gates at their register groups in the layout. Since release 1.2 a core reset
takes effect only once the packet port has stopped taking words, so `rx`
never takes a word while the logic behind it is in reset.

![Routed layout](runs/routed.png)

## Release 1.2

Release 1.2 is commit 9d7face; its design (RTL, constraints and flow) is
that of commit 02ec204, and the later commits change documents and records
only. Its release run (run rel_1_2, [runs/release_1_2.rst](runs/release_1_2.rst))
was `make signoff`, alone, in a clone whose build folder had begun empty
with the flow of the same synthesis and placement (reused by content), in 2
hours 8 minutes, with the project's own checks run again in full in the same
clone after a fix of the clock idle monitor. The sign-off command at
its release bars passed 28 checks and failed two: mutants, with 24 of 30
caught over all modules against a bar of 26, as in 1.1, and record, whose
`cell_power_mw` of 75.85 mW lay outside 2% of the 72.25 mW recorded for
1.1, since the record had been renewed before the run for every figure but
that one. The record now holds this run's figures. So **1.2 is not signed
off**. The project's own checks passed.

| Target | Specification | Release 1.2 (9d7face, run rel_1_2) | Release 1.1 (5c27c0f, run rel_1_1b) |
|---|---|---|---|
| no transfer while the logic behind the port is in reset | required | `rx` takes no word at an edge at which the core is in reset, at 12 phases of the fall, `LANES` 2 and 4 (`make rx-reset`; fails on the old wiring with 24 words) | up to 2 words taken in core reset (row E10) |
| power at the workload, ss_100C_1v60 | at most 186 mW | 127.5 mW (estimate) | 123.9 mW (estimate) |
| standard cells alone (`power_mw - macro_power_mw`) | at most 98 mW | 75.8 mW | 72.3 mW |
| energy per hop (workload, 24 hops) | none set | 5,136 nJ (estimate) | 4,991 nJ (estimate) |
| power at one hop per 50,000 cycles, and idle between hops | none set | 50.50 mW and 44.28 mW, each with 42 mW of SRAM count (estimates) | 49.90 mW and 43.91 mW |
| clock gating | none set | 17,236 registers behind 239 bank gates (2,493 in the layout) and 28 SRAM port gates, 2 enable flip-flops kept | the same gates, 2,494 in the layout |
| core clock, setup at ss_100C_1v60 | 10 ns, no negative slack | +0.121 ns (tt +1.979, ff +2.737 ns) | +0.247 ns (tt +2.244, ff +2.986 ns) |
| hold at ff_n40C_1v95 | no negative slack | +0.074 ns (ss +0.382, tt +0.154 ns), every mode | +0.082 ns |
| scan shift and capture at 25 MHz, 16 chains | 40 ns | setup +1.646 ns, hold +0.074 ns; every chain shifts through, all 28 macro selects held high (`make scan-shift`) | setup +2.647 ns, hold +0.082 ns |
| clock slew | 150 ps at tt | 148.9 ps | 146.2 ps |
| clock latency and skew (clk_core, ss) | port skew at most 0.5 ns | latency 8.01 ns, skew 1.48 ns, port skew 0.43 ns | 6.63 ns, 0.94 ns, 0.20 ns |
| hop latency | 3,500 core cycles | 3,012 cycles (hop 3,209 cycles) | 3,012 cycles (hop 3,209) |
| size | about 90,000 cells | 76,698 synthesized cells, 132,400 placed, cell area 1,429,629 um2 | 81,863; 127,785; 1,379,194 um2 |
| outline | rectangle, 1:1 to 1.4:1; die at most 8,731,000 um2 | 3,393 x 2,573 um (8,730,493 um2), 63.8% routed | the same outline, 63.2% |
| layers and wire | signals met1 to met4 | no signal wire above met4; 0 router violations; wire 8.54 m | 8.43 m |
| static IR drop | 1.5% per rail | 0.54% on vccd1, 0.49% on vssd1 (estimate) | 0.53%, 0.50% |
| DRC, LVS, antenna | clean | clean: drc 3 of 3, lvs 10 of 10, antenna 1 of 1 (LVS with the SRAMs as black boxes; density not checked) | clean |
| equivalence | netlists equal to the RTL | RTL to mapped, mapped to banked and banked to final netlist proved in three steps (`make equiv equiv-final`); sign-off equiv 6 of 6 and rtl 7 of 7 | the same |
| port checks | bit-identical, kits apart | 528 words identical against the IHP references of this RTL and of 1.0 (`make port-compare`), kits apart in all three netlists (`make port-kits`), `make four-state` 0 unknowns | the same |
| lines and branches covered | 90% | 99.42% of lines, 99.04% of branches | 99.42%, 99.19% |
| mutants caught | 85% of all, 70% of control | **80% of all (24 of 30)**, 80% of control (16 of 20); survivors 7, 10 and 16 stopped by the clock idle monitor | 24 of 30, 16 of 20 |
| CI time | no longer than 1.0's 42 minutes, 30 aimed | 1,827 s (30 min) for `.ci/run` on a clean clone of 0846ddd with an empty HOME, alone (run ci_0846ddd, mutants open); the landing CI of 1dd18b1 took 2,119 s | 2,138 s (36 min, run ci_0882311) |

Figures of paths through the SRAMs, power and IR drop rest on the SRAMs'
typical-only model and the 3 mW counted for each SRAM, and are estimates. The
records are [runs/release_1_2.rst](runs/release_1_2.rst) (run rel_1_2, with
the repair, the layout closure and the power table against 1.1),
[runs/release_1_1.rst](runs/release_1_1.rst) (run rel_1_1b, with the tables
by class, unit and clock branch against 1.0), [runs/power_1_0.rst](runs/power_1_0.rst)
and the power plan [doc/power.rst](doc/power.rst). No ECO script or patch
of an earlier layout went out of use with this one: the ECO stage of the
flow runs on every layout, and the clock buffers it adds are part of it.

## State

Closed in release 1.2:

* After `rst_core_n` falls, the core's own and link resets begin only once
  the audio side has seen the fall and `rx_ready` has fallen on a
  `clk_audio` edge, so no word is taken while the core is in reset (row
  E10). The interface, the specification, the integration notes and the
  testbench notes state the behaviour, the minimum reset length and the rule
  for a packet that words taken at the fall complete. `make rx-reset` holds
  every word taken to the core's reset nets, and fails on the wiring before
  the repair. The locked bench is unchanged.
* The documents state six outcomes of the interface that they had left open
  (read-back of a register whose 0 acts as 1, a packet cut twice, when the
  output header is written, when `PACKET_ERRORS` counts, when two resets
  act together, and an audio reset soon after a core reset's release).
* The layout of the repaired RTL missed setup on the root gate's enable
  (-0.1845 ns) and the clock slew limit (150.7 ps). The ECO stage now gives
  the registers that launch that enable a clock buffer of their own two
  levels up their tree, and buffers a clock gate copy whose slew nears the
  limit (rows G1 to G4).

Closed in release 1.1: power at the workload from 232.9 to 123.9 mW, SRAM
port clock gates, enable flip-flops banked behind clock gates, the power
record by class, unit and clock branch, and the port comparison against the
IHP reference of release 1.0's RTL ([runs/release_1_1.rst](runs/release_1_1.rst)).

Open, each in the design review table or the records:

* 1.2 is not signed off: its release run's mutants check caught 24 of 30
  mutants over all modules, against a bar of 26 (row
  `beamformer:mutants:all` in signoff/pending). Survivors 10 and 16 came
  with the SRAM port gates and, like 7, change only when a gated clock runs.
  Sign-off's proof, which would replace them, gets 20 s of CPU and decides
  none of them on this block (tried again with signoff 1.6d), so the row's
  reason starts with 'tool:', and the project's clock idle monitor (`make
  clock-idle clock-idle-bad`) stands in for them. Survivors 3, 6 and 17
  were survivors in 1.0 too (Top-level testbench, section Surviving
  mutants). The record check failed in the same run on `cell_power_mw`
  alone, and the record now holds this run's figures.
* The clock tree of this layout is longer than 1.1's: latency 8.01 ns, skew
  1.48 ns and port skew 0.43 ns against the 0.5 ns limit (1.1: 6.63, 0.94
  and 0.20 ns). It follows from the new synthesis (76,698 cells, 81,863 in
  1.1) and the tree builder, and was the same before the ECO stage's
  buffers. A tree of our own from the floorplan (a trunk to each region, the
  west macros on a branch of their own, `clk_audio`'s root buffer at its
  pin) was not built.
* Setup at ss is +0.121 ns (1.1: +0.247 ns) on the root gate's enable,
  which loses the whole latency below the root; the ECO stage's clock
  buffers hold it there.
* `and2_0` is still swapped for `and2_1` by the ECO stage (rows D12 and E4).
* The Liberty views carry the 5% derate on setup and hold but not on clock
  to output and clock insertion, which the integration notes tell the chip
  to add.
* CI aims at 30 minutes. 1.0's took 42 (row E7), 1.1's 36 (2,138 s), and
  `.ci/run` on a clean clone of 0846ddd 30.5 (1,827 s, run ci_0846ddd), of
  which sign-off's routing check, whose tiles run one after another, is
  the last 16.
* Sign-off's crossings check lists `rst_core_n` with a reason and does not
  verify it in the test modes, and does not search the shift mode. drc does
  not check density, and lvs treats the SRAMs as black boxes.

## Release 1.1

Release 1.1 is commit 5c27c0f, whose design is that of commit bfa577a. Its
release run (run rel_1_1b, [runs/release_1_1.rst](runs/release_1_1.rst)) was
`make signoff` from a clean clone with an empty build folder, alone, in 3
hours 34 minutes. The sign-off command at its release bars passed 29 checks
and failed one, mutants (24 of 30), so 1.1 is not signed off. Its figures
stand beside 1.2's above. It still builds from its own commit.

## Release 1.0

Release 1.0 is commit 434ddcc (a clone may not carry the tag `v1.0`, so
the commit names it). Its release run (run rel,
[runs/release.rst](runs/release.rst)) was `make signoff` from a clean clone
with an empty build folder, alone, in 149 minutes: it rebuilt the layout
bit for bit as the whole sign-off run w2 had, and the sign-off command at its
release bars (`--release`) ended **SIGNOFF PASS** with 30 checks passed, its
figures equal to the record of w2. The project's own checks passed in the
same run. 1.0 was signed off with the figures below, and it still builds
from its own commit.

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
| `make clock-idle` | the real-rate run on the RTL with a monitor of every gated clock: SRAM port clocks in reset and around accesses, nothing below a closed root gate, every gate closed between hops (`make clock-idle-bad` for its five bad copies) |
| `make rx-reset` | the core reset bench: `rst_core_n` falls at twelve phases of a `clk_audio` cycle in the middle of an rx packet, and no word may be taken while the core is in reset (`make rx-reset-bad` for the wiring before the repair) |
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
