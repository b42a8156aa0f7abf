Equivalence of the netlists with the RTL
========================================

The equivalence target had ended without an answer since scan went in: exit 2
after 2,622 s of a 3,600 s budget, and after 1,377 s of 1,500 s in the CI run
of 77ad14f. It was listed as a miss. A run of the old job with a 600 s budget
showed that no compare point at all was decided, ``scan_out`` included, which
is tied to 0 on both sides:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted ...; no-proof no relation between the registers was found
   ladder: budget-exhausted: 79132 compare points are not decided: rx_ready, scan_out[0], ...

So the search never started, and no one unit was at fault. We found two
causes.

* The reference holds x where the RTL can read past the end of a lane array
  (``history_re [0:11]``, ``reference_re [0:2]``, ``steer_re`` and
  ``back_re`` in the lane, indexed by registers that operation keeps in
  range) and in the defaults of case muxes. The job took each x as a free
  value (``golden_x: free``), so the netlist had to agree with every value of
  it. The reference writer's help advises ``dont_care`` where its findings
  name x.
* With ``test_mode`` free, the reset-bypass mux (``mux2i``) reads x in the
  checker's three-valued start state even though both its inputs are 0. The
  netlist then had 167 registers set by the reset against 1,135 in the
  reference; with ``scan_en`` and ``test_mode`` held at 0 it had 1,135.

Synthesis keeps what the proof needs: all 19,522 registers are kept with
their polarity (the 451 removed ones are marked unused), and the stages that
guide the search come from the same run as the netlist.

Runs
----

Four threads, one job at a time, on the netlists that commit 92de517 builds
(the same as those of 77ad14f).

=============================================  =======  ====  =====================================
Job                                            Wall     Exit  Checker's summary
=============================================  =======  ====  =====================================
old job, budget 600 s                          594 s    2     budget exhausted, no relation between
                                                              the registers
test inputs held at 0                          1,500 s  2     wall budget ran out, 79,132 points
                                                              not decided
test inputs held at 0, x as don't-care         68 s     0     equivalent
x as don't-care, test inputs free              295 s    0     equivalent
``make equiv`` (synthesized netlist)           303 s    0     equivalent, certificate accepted
``make equiv-final`` (``final.v``, scan held)  94 s     0     equivalent, assuming ``scan_en`` and
                                                              ``test_mode`` at 0
``final.v`` with one inverter made a buffer    593 s    2     not passed; the diagnosis names the
                                                              changed cell first
=============================================  =======  ====  =====================================

The synthesized netlist is proved with the test inputs free, which is the
stronger claim, and the final netlist with both held at 0, since the stitched
chains change the function under them. Each proof assumes that both resets
are low for 8 cycles at the start, compares the SRAMs at their pins, leaves
clock and reset glitches unchecked (``control_rule: off``) and lets the RTL's
x take any value.

Open
----

* The out-of-range reads stay in the RTL, which is frozen. Sizing the arrays
  to a power of two or bounding their indexes would take the x away; it is
  listed in the design review table.
* A faulty netlist fails only when the budget runs out (1,500 s), since the
  checker may answer "no answer" rather than "not equal".
