Whole sign-off run of 183ba4f
=============================

``signoff run signoff/beamformer.toml -j 12 --record`` on the routed layout
that ``make synth layout final`` builds at commit 183ba4f (RTL of 6cf027b,
80,724 cells, 14 SRAMs), the same DEF as closure run f5. It ran alone and
took 90 minutes, 5,385 s of it the DRC deck on one core. The verdict was
**SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, levels, faults and
record do not apply. Its figures were in ``runs/signoff.csv`` until the run of
d831b32 (Whole sign-off run of d831b32) replaced them.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 878 s
   PASS  gatesim      24 of 24 items passed, 967 s
   PASS  equiv        6 of 6 items passed, 579 s
   PASS  rtl          7 of 7 items passed, 2216 s
   PASS  crossings    11 of 11 items passed, 1104 s
   PASS  electrical   28 of 28 items passed, 1423 s
   PASS  slack        66 of 66 items passed, 1448 s
   PASS  clocks       24 of 24 items passed, 2023 s
   PASS  antenna      1 of 1 items passed, 803 s
   PASS  routing      6 of 6 items passed, 2961 s
   PASS  ir           2 of 2 items passed, 1945 s
   PASS  lvs          10 of 10 items passed, 3098 s
   PASS  drc          3 of 3 items passed, 5385 s
   SIGNOFF PASS beamformer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ===================  =====================
Figure                         Run of 77ad14f       This run (183ba4f)
=============================  ===================  =====================
setup WNS, ss_100C_1v60        +0.061 ns            +0.388 ns
setup WNS, tt and ff           +1.92, +2.80 ns      +2.19, +2.99 ns
hold WNS, ff_n40C_1v95         +0.098 ns            +0.101 ns
shift setup, hold (ss, ff)     +1.90, +0.10 ns      +1.90, +0.10 ns
clock latency, skew            6.16 ns, 0.67 ns     6.16 ns, 0.67 ns
clock slew (worst, tt)         114.6 ps             114.6 ps
slew pins over at ss           1                    0
utilization                    64.7%                64.7%
wire length                                         8.40 m (met1 2.38,
                                                    met2 2.68, met3 1.91,
                                                    met4 1.43)
power (workload)               233 mW               233 mW
static IR drop                 0.91% vccd1,         0.91% (14.5 mV) vccd1,
                               0.84% vssd1          0.83% (13.4 mV) vssd1
router DRC, antenna            0, 0                 0, 0
npc.2 markers                  5                    0
=============================  ===================  =====================

The gain in setup comes from the ECO stage's reading of the wires: with the
kit's cut resistances its extraction now agrees with the sign-off's, so its
0.15 ns target is no longer spent on a reading that was 0.05 to 0.25 ns too
kind, and its limit rounds, which cost setup, are undone while the long nets
go to met3 and met4 instead (Closure of the routed layout, section Cut
resistances, npc.2 and the last slew pin). No ``and2_0`` is left in the
layout. Power, IR drop and every path through an SRAM rest on the SRAMs'
typical model and are estimates.

The notes of the run that bear on the result:

* equiv compared the final netlist with ``scan_en`` and ``test_mode`` at 0
  and without the scan outputs; 1,623 of its 59,429 compare points rest on
  20,000 random cycles rather than a proof. The project's own equivalence
  proof of the final netlist passes (Equivalence of the netlists with the
  RTL).
* mutants left survivors within the bars, among them a stuck-at on the
  second stage of the audio link synchronizer (``u_audio_link_seen``) and
  on ``u_hop.lane_enable``. These were not compared with earlier runs.
* crossings lists ``rst_core_n`` with a reason and does not verify it, and
  the shift mode is not searched.
* drc did not check density; lvs treats the SRAMs as black boxes.

The project's own checks on the same layout passed: ``make scan-shift`` on
all 16 chains (0 to 14 of 1,259 to 1,260 flops, 15 of 623) and its three bad
netlists rejected; ``make four-state`` and its cut netlist rejected; ``make
port-kits`` and ``make port-compare`` (528 tx words bit-identical between the
IHP reference and the routed sky130 netlist) with their bad inputs rejected.
``make handoff`` wrote the views of this layout.
