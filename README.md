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

The block was **signed off** on the layout of commit d831b32: the whole
sign-off run (`signoff run`, record in [runs/signoff.rst](runs/signoff.rst),
`runs/signoff.csv`) ended SIGNOFF PASS with 29 checks passed. Since then the
clock tree has been rebuilt with each clock gate at its registers, and the
layout that commit 35ce296 builds (run r1, the same netlist bit for bit;
later commits change only the testbench, CI and documents) has been timed
by sign-off's slack, electrical, clocks, power, IR-drop, antenna and routing
checks only (`signoff run --only ...`, [runs/closure_tree.rst](runs/closure_tree.rst)).
No whole sign-off run has been made on it yet. Figures of paths through the
SRAMs, power and IR drop rest on the SRAMs' typical-only model and are
estimates.

| Target | Specification | Signed off (d831b32, whole run) | Current commit (r1, checks named above) |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 10 ns, no negative slack | +0.051 ns (tt +2.26, ff +3.04 ns) | +0.628 ns (tt +2.41, ff +3.06 ns) |
| hold at ff_n40C_1v95 | no negative slack | +0.084 ns | +0.107 ns (every mode) |
| scan shift at 25 MHz, 16 chains | 40 ns | setup +2.36 ns, hold +0.084 ns; all 28 macro selects held high (`make scan-shift`) | setup +2.65 ns, hold +0.107 ns; all 28 macro selects held high (`make scan-shift`) |
| clock slew | 150 ps at tt | 107.3 ps; latency 6.51 ns, skew 0.89 ns | 133.2 ps worst; latency 6.00 ns (5.57 to 6.36 ns), skew 0.79 ns, port skew 0.19 ns |
| slew and capacitance | cells' limits | no pin over at any corner | no pin over at any corner |
| hop latency | 3,500 core cycles | 3,012 cycles (hop 3,209 cycles), bench `+test=workload` | same RTL |
| size | about 90,000 cells | 80,915 cells at LANES = 2 | same netlist |
| outline | rectangle, 1:1 to 1.4:1, 58% start; die at most 8,731,000 um2 | 3,393 x 2,573 um (8,730,493 um2), 1.32:1, 58.01% start, 64.4% routed | same outline (8,730,493 um2); 65% at global route by the flow's own report (sign-off's placement check not run) |
| layers | signals met1 to met4 | no signal wire above met4; 0 opens, 0 shorts, 0 router violations | no signal wire above met4; 0 opens, 0 shorts, 0 router violations |
| static IR drop | 1.5% per rail (the block's share of 3%) | 0.90% on vccd1, 0.84% on vssd1, at 233 mW (estimate) | 0.91% on vccd1, 0.83% on vssd1 (estimate) |
| DRC and LVS | clean | clean | not run |
| antenna | none | no net over the ratio | no net over the ratio |
| equivalence | netlists equal to the RTL | synthesized and final netlist (scan held) proved | final netlist (scan held) proved (`make equiv-final`); synthesized netlist proved in the CI replica, on its second try |
| port check, 16 back-to-back hops | bit-identical | identical, 528 words (`make port-compare`) | identical, 528 words (`make port-compare`); `make four-state` 0 unknowns |
| port check, kits apart | no cell of the other kit | passes (`make port-kits`) | passes (CI replica) |
| lines and branches covered | 90% | 99.41% of lines (1,179 of 1,186), 99.16% of branches (590 of 595), sign-off coverage check | same RTL and bench |
| toggles covered | none set | not measured then | 92.38% of bits (21,252 of 23,005), `make toggle-coverage` over the bench's 12 runs; 122 of the lanes' 256 fixed-beam input bits never move |
| mutants caught | 85% of all, 70% of control | 86.7% of all (26 of 30), 75% of control (15 of 20), sign-off mutants check | 26 of 30 and 16 of 20 with the hop-cycle check (`signoff run --only mutants`, tb/README.rst) |
| CI time | 30 minutes aimed | 56 minutes, one part after another | 44 min for `make ci` from a clean clone, run beside a layout run and a partial sign-off run on the same cores; under that load the synthesized netlist's proof ran out of its budget, and it passed in 4 min when run again. Not yet timed alone |

## State

Closed: the whole sign-off run of d831b32 and the project's own checks on
that layout (scan shift through all 16 chains with every macro held
deselected, the four-state run, the floorplan check, both port checks and
both equivalence proofs). Since then:

* The worst paths are read by class on sign-off's parasitics (`make
  worst-paths`, [runs/worst_paths.rst](runs/worst_paths.rst)). The limit was
  a clock gate's enable, whose launching register was clocked 5.85 ns after
  the gate, and the flow's extraction read 0.117 ns more slack than
  sign-off's, from 9% less coupling capacitance.
* Each inner clock gate is placed at its registers before the tree is built
  (Beamformer floorplan, Clock insertion delay). On the same netlist, sign-off
  setup at ss rose from +0.051 to +0.628 ns (run r1) and the latency fell
  from 6.51 to 6.00 ns.
* The ECO stage ends on the timer's own slew and capacitance report with the
  limit tightened by 12%, repairs, and fails if a pin stays over.
* CI runs three lanes side by side.

Open, each in the design review table (rows D13 and E1 to E8):

* The lane can read past four arrays (row D13). A fix that bounds every
  index was proved equal to its netlist without don't-care x, but that
  netlist, and the one without and2_0, crowded the lane channels at
  placement and failed the ECO stage's limit check (107 nets rerouted over
  2 mm, slews up to 1.40 ns). Both are held back; the proofs still take the
  x as don't-care, and and2_0 is still swapped after routing.
* The placement of the lane channels swings with any netlist change.
* The flow's own extraction reads 0.12 to 0.16 ns more setup slack than
  sign-off's, so the ECO stage keeps 0.15 ns in hand rather than the flow
  reading sign-off's figure.
* Of the mutant run's nine survivors, a check of the hop's cycle count kills
  one (control mutants 16 of 20); the other eight change nothing at the
  ports within the specification, each argued in [tb/README.rst](tb/README.rst),
  and one of them (the audio link synchronizer's second stage) only a reset
  shorter than the specified length could show.
* No whole sign-off run has been made on the layout of the current commit.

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
