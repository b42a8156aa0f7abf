Whole sign-off run of d831b32
=============================

``signoff run signoff/beamformer.toml -D layout_dir=build/h4/layout -j 12
--record`` on the routed layout that ``make synth layout final`` builds at
commit d831b32: the RTL with the macros held in scan shift (80,915 cells, 14
SRAMs) in the outline of the RTL freeze, run h4 of ``runs/scan_hold.rst``.
It ran alone and took 102 minutes, 5,978 s of it the DRC deck on one core.
The verdict was **SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt,
levels, faults and record do not apply. Its figures were in
``runs/signoff.csv`` until the run of 6792cc2 (run w2, ``runs/signoff.rst``).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 1523 s
   PASS  gatesim      24 of 24 items passed, 1266 s
   PASS  equiv        6 of 6 items passed, 679 s
   PASS  crossings    11 of 11 items passed, 1734 s
   PASS  electrical   28 of 28 items passed, 1790 s
   PASS  slack        66 of 66 items passed, 1802 s
   PASS  clocks       24 of 24 items passed, 2337 s
   PASS  ir           2 of 2 items passed, 2369 s
   PASS  rtl          7 of 7 items passed, 2534 s
   PASS  lvs          10 of 10 items passed, 3454 s
   PASS  routing      6 of 6 items passed, 3479 s
   PASS  drc          3 of 3 items passed, 5978 s
   SIGNOFF PASS beamformer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ======================  =====================
Figure                         Run of 183ba4f          This run (d831b32)
=============================  ======================  =====================
synthesized cells              80,724                  80,915
setup WNS, ss_100C_1v60        +0.388 ns               +0.051 ns
setup WNS, tt and ff           +2.19, +2.99 ns         +2.26, +3.04 ns
hold WNS, ff_n40C_1v95         +0.101 ns               +0.084 ns
shift setup (ss), hold (ff)    +1.90, +0.10 ns         +2.36, +0.08 ns
clock latency, skew            6.16 ns, 0.67 ns        6.51 ns, 0.89 ns
port skew (clk_core, ss)                               0.18 ns (at most 0.5)
clock slew (worst, tt)         114.6 ps                107.3 ps
slew pins over at ss           0                       0 (worst 0.51 ns)
utilization                    64.7%                   64.4%
wire length                    8.40 m                  8.31 m (met1 2.34,
                                                       met2 2.65, met3 1.92,
                                                       met4 1.39)
power (workload)               233 mW                  233 mW (clock 40 mW)
static IR drop                 0.91% vccd1,            0.90% (14.5 mV) vccd1,
                               0.83% vssd1             0.84% (13.5 mV) vssd1
router DRC, antenna            0, 0                    0, 0
=============================  ======================  =====================

Setup at ss is met with less in hand than in the run of 183ba4f. The new
netlist placed differently, and the ECO stage's target of 0.15 ns in the
flow's extraction gave +0.17 ns there and +0.051 ns at sign-off. Power, IR
drop and every path through an SRAM rest on the SRAMs' typical model and are
estimates.

The notes of the run that bear on the result:

* equiv compared the final netlist with ``scan_en`` and ``test_mode`` at 0
  and without the scan outputs; 1,628 of its 59,429 compare points rest on
  20,000 random cycles rather than a proof. The project's own equivalence
  proof of the final netlist passes (``make equiv-final``, equivalent).
* mutants left survivors within the bars, among them a stuck-at on the
  second stage of the audio link synchronizer (``u_audio_link_seen``) and
  on ``u_hop.lane_enable``, the same kinds as in the run of 183ba4f.
* crossings lists ``rst_core_n`` with a reason and does not verify it, and
  the shift mode is not searched.
* routing held nets with a non-default rule to the LEF's spacing; no net of
  this layout took the ECO's wide clock rule.
* drc did not check density; lvs treats the SRAMs as black boxes.

The project's own checks on the same layout passed: ``make scan-shift`` on
all 16 chains (0 to 14 of 1,259 to 1,260 flops, 15 of 623) with all 28
macro selects held high through the shift, and its four bad netlists
rejected; ``make four-state`` and its cut netlist rejected; ``make
port-kits`` and ``make port-compare`` (528 tx words bit-identical between the
IHP reference and the routed sky130 netlist) with their bad inputs rejected;
``make equiv-final``; ``make check-floorplan``. ``make handoff`` wrote the
views of this layout.
