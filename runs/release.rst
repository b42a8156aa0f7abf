Release run of 1.0
==================

``make signoff`` in a clean clone of commit 434ddcc (tag ``v1.0``) with an
empty build folder, run alone (run rel). It built synthesis, the layout and
the final GDS (``make synth layout final``, the same ``final.def`` and
``final.v`` as run w2's, by sha256), then ran the sign-off command at its
release bars (``signoff run signoff/beamformer.toml -j 4 --release``) beside
the project's own checks. It took 8,965 s (149 minutes). At four jobs the
DRC deck started 43 minutes into the sign-off command and ran 82 minutes on
one core, and the mutants check ended last.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 140 s
   PASS  bench        16 of 16 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  equiv        6 of 6 items passed, 695 s
   PASS  placement    4 of 4 items passed, 751 s
   PASS  antenna      1 of 1 items passed, 856 s
   PASS  grid         7 of 7 items passed, 1056 s
   PASS  crossings    11 of 11 items passed, 2683 s
   PASS  rtl          7 of 7 items passed, 3008 s
   PASS  lvs          10 of 10 items passed, 4342 s
   PASS  macros       7 of 7 items passed, 5007 s
   PASS  parasitics   3 of 3 items passed, 5016 s
   PASS  electrical   28 of 28 items passed, 5016 s
   PASS  slack        66 of 66 items passed, 5026 s
   PASS  corners      15 of 15 items passed, 5029 s
   PASS  power        4 of 4 items passed, 6069 s
   PASS  gatesim      24 of 24 items passed, 6323 s
   PASS  exceptions   3 of 3 items passed, 6474 s
   PASS  constrained  26 of 26 items passed, 6474 s
   PASS  clocks       24 of 24 items passed, 6474 s
   PASS  sdc          30 of 30 items passed, 6475 s
   PASS  ir           2 of 2 items passed, 6695 s
   PASS  drc          3 of 3 items passed, 7496 s
   PASS  routing      6 of 6 items passed, 7522 s
   PASS  mutants      2 of 2 items passed, 8134 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS beamformer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF SECONDS 8965

The record check held the run's figures to ``runs/signoff.csv`` (run w2) and
found all 17 equal within its 2%. Every figure of the comparison below is
the same to the digits shown:

============================  ============  =============
Figure (sign-off)             w2 (6792cc2)  rel (434ddcc)
============================  ============  =============
setup, func, ss_100C_1v60     +0.714 ns     +0.714 ns
setup, func, tt_025C_1v80     +2.489 ns     +2.489 ns
setup, func, ff_n40C_1v95     +3.150 ns     +3.150 ns
setup, shift, ss_100C_1v60    +2.170 ns     +2.170 ns
setup, shift, tt_025C_1v80    +6.006 ns     +6.006 ns
setup, shift, ff_n40C_1v95    +7.598 ns     +7.598 ns
setup, capture, ss_100C_1v60  +2.170 ns     +2.170 ns
setup, capture, tt_025C_1v80  +6.006 ns     +6.006 ns
setup, capture, ff_n40C_1v95  +7.598 ns     +7.598 ns
hold, func, ss_100C_1v60      +0.384 ns     +0.384 ns
hold, func, tt_025C_1v80      +0.189 ns     +0.189 ns
hold, func, ff_n40C_1v95      +0.101 ns     +0.101 ns
hold, shift, ss_100C_1v60     +0.384 ns     +0.384 ns
hold, shift, tt_025C_1v80     +0.189 ns     +0.189 ns
hold, shift, ff_n40C_1v95     +0.101 ns     +0.101 ns
hold, capture, ss_100C_1v60   +0.384 ns     +0.384 ns
hold, capture, tt_025C_1v80   +0.189 ns     +0.189 ns
hold, capture, ff_n40C_1v95   +0.101 ns     +0.101 ns
clock latency                 6.221 ns      6.221 ns
clock skew                    0.702 ns      0.702 ns
port skew                     0.212 ns      0.212 ns
clock slew (tt)               106.911 ps    106.911 ps
worst slew, ss_100C_1v60      0.513 ns      0.513 ns
static IR drop, vccd1         0.89 %        0.89 %
static IR drop, vssd1         0.81 %        0.81 %
utilization                   64.9 %        64.9 %
wire length                   8,645,202 um  8,645,202 um
power (workload)              232.9 mW      232.9 mW
placed cells                  138,040       138,040
synthesized cells             81,651        81,651
DRC violations                0             0
router violations             0             0
============================  ============  =============

The project's own checks passed in the same run, on the rebuilt layout:

=============================================  ==================================================
Check                                          Result
=============================================  ==================================================
``make synth-ihp``                             140,513 IHP cells, 19,522 registers
``make handoff``                               GDS, LEF, Liberty and SPEF at three corners,
                                               netlist, SDC of func, shift and capture; views read
                                               back, 108 pins on their sides; Liberty within
                                               0.02 ns of the timer at every corner (408 arcs)
``handoff-pins-bad``, ``handoff-liberty-bad``  bad pin order (9 faults) and edited view rejected
``make check-floorplan``, ``check-interface``  pass; their bad copies rejected
``make equiv equiv-final``                     both netlists equivalent, x as free values (291 s
                                               and 90 s)
``make scan-shift``                            16 chains, 19,522 flops, 28 of 28 macro selects held
                                               through 1,661 edges; four bad netlists rejected
``make four-state``                            0 unknowns; the cut netlist rejected
``make port-kits``, ``port-compare``           pass; 16 hops, 528 tx words bit-identical with the
                                               IHP netlist; bad inputs rejected
``make bench-sim``, ``index-check-bad``        12 runs pass with the lane index check; the bad lane
                                               rejected
=============================================  ==================================================

What was not checked, and why:

* frozen, rebuilt, levels and faults do not apply: nothing is frozen, no
  view is committed, no macro is a hardened block, and no fault is planted.
* drc does not check density, since the flow inserts no metal fill. lvs
  and the SRAMs' insides: the kit's macros are black boxes.
* equiv (sign-off's) compares the final netlist with ``scan_en`` and
  ``test_mode`` at 0, and 1,623 of its 59,429 compare points rest on random
  cycles. The project's proofs cover both netlists.
* crossings lists ``rst_core_n`` with a reason and does not verify it, and
  does not search the shift mode.
* Paths through the SRAMs, power and IR drop rest on the SRAMs'
  typical-only model and are estimates.
* Flat chip timing was not run, since there is no chip netlist.
