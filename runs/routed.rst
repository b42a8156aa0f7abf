Detailed route of the two-lane design
=====================================

The detailed-route stage (``make route``) was run on the global-route
database with its 10 tracks of overflow. The router closed in 22 iterations
and 11 minutes on six threads (2.55 GB), with no violation left and no antenna
violation against the antenna copy of the SRAM LEF:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER met1 = 2214578 um.
   Total wire length on LAYER met2 = 2621063 um.
   Total wire length on LAYER met3 = 1981670 um.
   Total wire length on LAYER met4 = 1570578 um.
   Total wire length on LAYER met5 = 0 um.

Timing on the extracted wires (calibre-derived max RC at the slow corner, min
RC at the fast) is far worse than the global-route estimate:

===========================  ===========  ===========
Figure                       global route detailed
===========================  ===========  ===========
setup WNS, slow              +0.04 ns     -2.71 ns
setup TNS, slow              0            -667.95 ns
setup WNS, fast                           +2.34 ns
hold WNS, slow                            +0.13 ns
hold WNS, fast               +0.05 ns     +0.01 ns
clk_core latency, slow       3.8-4.2 ns   5.0-5.8 ns
slew, capacitance misses     none         6,600 report lines
===========================  ===========  ===========

The worst paths start at the core reset synchronizer and end at the reset
pins of lane and register flops (``u_regs.regularization``,
``u_lane[0].u_core.u_divider.count``), and the worst slews (up to 3.9 ns
against the 0.75 ns limit) are on repair buffers of such high-fanout nets.
The estimate used met2's and met3's values for every signal and clock wire,
which the extracted long wires exceed. The clock tree grew by about 1.2 ns at
the slow corner and its SRAM pins in the west now lead their capture
registers by up to 0.8 ns (``u_hist1`` clk0).

Next: repair_design and repair_timing on the extracted parasitics in the ECO
stage (``flow/eco.tcl``), and an estimate calibrated to the extraction for the
earlier stages, so that the tree and the reset tree are sized for the real
wires. Not run yet: the ECO round, and sign-off's timing on this layout.
