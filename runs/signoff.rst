Whole sign-off run of 6792cc2
=============================

``signoff run signoff/beamformer.toml -j 8 --record`` in a clean clone of
commit 6792cc2, on the layout that ``make synth layout final`` built there
(run w2). The layout is run g1 of ``runs/column_gaps.rst``: the lane with
every array index bounded (design review D13), the clock gates at their
registers (``runs/closure_tree.rst``) and the column gaps kept free at
placement, 81,665 synthesized cells and 14 SRAMs in the outline of the RTL
freeze. It ran alone and took 117 minutes, 7,018 s of it the DRC deck on
one core. The verdict was **SIGNOFF PASS**: 29 checks passed, and frozen,
rebuilt, levels, faults and record do not apply. Its figures are in
``runs/signoff.csv``, which the release run is held to.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 698 s
   PASS  crossings    11 of 11 items passed, 1010 s
   PASS  gatesim      24 of 24 items passed, 1946 s
   PASS  mutants      2 of 2 items passed, 2434 s
   PASS  electrical   28 of 28 items passed, 2496 s
   PASS  slack        66 of 66 items passed, 2507 s
   PASS  clocks       24 of 24 items passed, 3286 s
   PASS  ir           2 of 2 items passed, 3391 s
   PASS  routing      6 of 6 items passed, 4240 s
   PASS  lvs          10 of 10 items passed, 4364 s
   PASS  drc          3 of 3 items passed, 7018 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS beamformer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

Against the whole sign-off run of d831b32 (``runs/signoff_fourth.rst``),
from the two runs' reports by ``scripts/compare_runs.py``:

============================  ======================  ============
Figure (sign-off)             d831b32 (signoff_hold)  6792cc2 (w2)
============================  ======================  ============
setup, func, ss_100C_1v60     +0.051 ns               +0.714 ns
setup, func, tt_025C_1v80     +2.260 ns               +2.489 ns
setup, func, ff_n40C_1v95     +3.043 ns               +3.150 ns
setup, shift, ss_100C_1v60    +2.364 ns               +2.170 ns
setup, shift, tt_025C_1v80    +6.234 ns               +6.006 ns
setup, shift, ff_n40C_1v95    +7.778 ns               +7.598 ns
setup, capture, ss_100C_1v60  +2.364 ns               +2.170 ns
setup, capture, tt_025C_1v80  +6.234 ns               +6.006 ns
setup, capture, ff_n40C_1v95  +7.778 ns               +7.598 ns
hold, func, ss_100C_1v60      +0.461 ns               +0.384 ns
hold, func, tt_025C_1v80      +0.170 ns               +0.189 ns
hold, func, ff_n40C_1v95      +0.084 ns               +0.101 ns
hold, shift, ss_100C_1v60     +0.476 ns               +0.384 ns
hold, shift, tt_025C_1v80     +0.170 ns               +0.189 ns
hold, shift, ff_n40C_1v95     +0.084 ns               +0.101 ns
hold, capture, ss_100C_1v60   +0.476 ns               +0.384 ns
hold, capture, tt_025C_1v80   +0.170 ns               +0.189 ns
hold, capture, ff_n40C_1v95   +0.084 ns               +0.101 ns
clock latency                 6.515 ns                6.221 ns
clock skew                    0.890 ns                0.702 ns
port skew                     0.181 ns                0.212 ns
clock slew (tt)               107.327 ps              106.911 ps
worst slew, ss_100C_1v60      0.509 ns                0.513 ns
static IR drop, vccd1         0.90 %                  0.89 %
static IR drop, vssd1         0.84 %                  0.81 %
utilization                   64.4 %                  64.9 %
wire length                   8,305,196 um            8,645,202 um
power (workload)              232.7 mW                232.9 mW
placed cells                  125,320                 138,040
synthesized cells             80,901                  81,651
DRC violations                0                       0
router violations             0                       0
============================  ======================  ============

Setup in func mode at ss rose from +0.051 to +0.714 ns. Two changes gave
it: the clock gates at their registers took the worst class, the root
gate's enable, from +0.051 to +0.628 ns on the same netlist (run r1), and
the free column gaps let the bounded lane place without crowding
(+0.714 ns). Shift and capture lost 0.19 ns at ss, on the command unit's
state from an rx FIFO word, and still have 2.17 ns in hand. Hold at ff
rose by 0.017 ns. Cell area rose 3% and placed cells by 12,720, nearly all
small gates and inverters that timing repair added where the lane logic now
sits beside the gaps rather than in them, and wire length rose 4%.

Insertion delay and spread of each clock branch at ss, from the flow's own
extracted timing of each layout (the branch table of the project's clock
report, ``10_clocks.rpt``, for d831b32 read again on the layout of h4 with
its own parasitics):

===============================  ===============  ==============  ===============  ==============
Branch (registers)               d831b32 ss (ns)  d831b32 spread  6792cc2 ss (ns)  6792cc2 spread
===============================  ===============  ==============  ===============  ==============
clk_audio (623)                  2.03-2.09        0.06            2.02-2.06        0.04
clk_core (40)                    6.13-6.44        0.31            5.97-6.08        0.11
u_gate_command.u_cell (790)      6.54-6.73        0.19            6.29-6.50        0.21
u_gate_engine.u_cell (7,729)     6.47-6.63        0.15            6.21-6.42        0.21
u_gate_root.u_cell (1,194)       6.50-6.91        0.41            5.97-6.57        0.59
u_lane[0].u_gate.u_cell (4,576)  6.56-6.95        0.40            6.25-6.50        0.25
u_lane[1].u_gate.u_cell (4,575)  6.49-6.79        0.30            6.13-6.46        0.33
===============================  ===============  ==============  ===============  ==============


Every gated branch is reached 0.25 to 0.53 ns earlier. The root gate's
registers spread wider than before (0.59 ns against 0.41 ns). The reason
was not looked into, since the clocks check passes with a skew of 0.70 ns.

The notes of the run that bear on the result:

* equiv compared the final netlist with ``scan_en`` and ``test_mode`` at 0
  and without the scan outputs, and 1,623 of its 59,429 compare points rest
  on 20,000 random cycles. The project's own proofs of both netlists pass
  with the reference's x as free values (``make equiv equiv-final``).
* mutants caught 26 of 30 and 16 of 20 in control logic, with the same
  eight survivors as on the lane without bounds (tb/README.rst argues each).
* crossings lists ``rst_core_n`` with a reason and does not verify it, and
  the shift mode is not searched.
* power, IR drop and every path through an SRAM rest on the SRAMs' typical
  model and are estimates (232.9 mW, 14.2 mV on vccd1 at ``u_spec``).
* drc did not check density. lvs treats the SRAMs as black boxes. routing
  held nets with a non-default rule to the LEF's spacing.
* The drc check found no npc.2 marker. Synthesis still uses ``and2_0``,
  and the ECO stage swaps each one for ``and2_1`` (design review D12).

Run w1
------

A first whole run (w1) was made on the layout of r1 (c21ef91). It was
stopped by the kernel for want of memory after 56 minutes, while a partial
sign-off run and an equivalence proof ran beside it. Every check that had
finished by then passed (design, size, bench, coverage, structure,
antenna, placement, equiv, crossings, grid, gatesim, macros, electrical,
parasitics, slack, corners, power, mutants, rtl, exceptions, clocks,
constrained, sdc). Since then the whole run is made alone.
