Whole sign-off run of 77ad14f
=============================

``signoff run signoff/beamformer.toml -j 12 --record`` on the routed layout
that ``make synth layout final`` builds at commit 77ad14f (RTL of 6cf027b,
80,724 cells, 14 SRAMs), the same DEF as closure run e7. It took 45 minutes,
most of it the DRC deck (2,648 s on one core). The verdict was SIGNOFF FAIL:
27 checks passed, electrical open and drc failed, each listed in
``signoff/pending``. Its figures were in ``runs/signoff.csv`` until the next
whole run (Whole sign-off run of 183ba4f) replaced them.

An earlier start of the same run, with the CI check running beside it, was
stopped after 24 minutes when the machine ran out of memory and a sign-off
process was killed; by then 23 checks had passed and electrical was open with
the same pin. Its verdict was never written, and the run was made again
alone.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       24 of 24 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  electrical   slew/func/ss_100C_1v60: 1 pins over; worst rebuffer106337/A 0.7927 ns (at most 0.75)
   FAIL  drc          rule/npc.2: 5 markers, at (785.76, 1704.34), (1716.34, 2172.16), (615.10, 1684.80) and 2 more
   SIGNOFF FAIL beamformer (not signed off): 27 passed; failed: drc; open: electrical

=============================  ===================  =====================
Figure                         First whole run      This run
                               (28f5ebc)            (77ad14f)
=============================  ===================  =====================
setup WNS, ss_100C_1v60        -1.47 ns             +0.061 ns
hold WNS, ff_n40C_1v95         +0.10 ns             +0.098 ns
shift setup, hold (ss, ff)     +2.17, +0.10 ns      +1.90, +0.10 ns
clock latency, skew            5.77 ns, 1.03 ns     6.16 ns, 0.67 ns
clock slew (worst, tt)         695.8 ps             114.6 ps
slew pins over at ss           232                  1
utilization                    64.6%                64.7%
power (workload)               228 mW               233 mW, 111 mW in SRAMs
static IR drop                 0.93% (14.8 mV)      0.91% (14.5 mV) vccd1
router DRC, antenna            0, 35 nets           0, 0
npc.2 markers                  4                    5
=============================  ===================  =====================

The npc.2 markers were read on the final database: each is an ``and2_0``
edge to edge with an ``o21ai_0`` or ``o21ai_1``, not a tie cell, so the
padding of ``conb_1`` does not reach them. The slew pin is on a 566 um net
from an ``inv_16`` in the spine into the middle channel, which the ECO
stage's own extraction holds under its 10% margin (Closure of the routed
layout, run e7). Power and IR drop rest on the SRAMs' typical model and are
estimates.

The project's own checks on the same layout: ``make scan-shift`` passed on
all 16 chains (0 to 14 of 1,259 to 1,260 flops, 15 of 623) and rejected its
three bad netlists; ``make four-state`` passed (48 of 48 tx words, no
unknown) and rejected the cut netlist; ``make port-kits`` and ``make
port-compare`` passed (528 tx words bit-identical between the IHP reference
and the routed sky130 netlist) and rejected their bad inputs. ``make
handoff`` wrote the views of this layout.
