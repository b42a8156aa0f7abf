Clock trees and the SRAM clock pins
===================================

The clock-tree stage (``make cts``) was run on the committed placement of the
two-lane netlist. Figures are at ss_100C_1v60 unless marked fast
(ff_n40C_1v95), on placement estimates. The SRAM is timed from its typical
view at both corners, so every figure at a macro pin is an estimate.

Clustering
----------

The first tree used clusters of 24 registers within 60 um and clkbuf_4 to
clkbuf_16. The builder's own lines:

.. code-block:: text

   CTS-0901  Latency 3851.9 - 4243.1 ps, skew 391.2 ps, largest slew at a register 169.7 ps
   CTS-0928  By the timer the registers of clk_core lie 795.9 ps apart, over all ways and edges, derates included.

The tree has 9 to 15 levels because the lane gates stand beside the root
gate in the west and their registers 2 mm east. Without clkbuf_4 and with a
0.2 ns slew aim the leaves are smaller and the levels even out:

=====================================  ==========  ==========  ==========
Setting                                first       wide        committed
=====================================  ==========  ==========  ==========
cluster size, span                     24, 60 um   30, 120 um  20, 80 um
buffers                                4, 8, 16    8, 16       8, 16
slew aim                               0.25 ns     0.25 ns     0.2 ns
clk_core buffers                       2,718       1,176       1,949
clk_core latency                       3.85-4.24   3.59-3.91   3.78-3.95
clk_core skew (builder)                391 ps      314 ps      175 ps
worst register slew                    170 ps      206 ps      156 ps
=====================================  ==========  ==========  ==========

SRAM clock pins
---------------

The 28 macro clock pins are taken off their nets before the tree and each is
hung afterwards on a leaf of its own gated branch, chosen by the arrival of
the registers that capture its read data. With distance weighed at 0.3 ps a
micron, one leaf took both pins of ``u_hist0`` and ``u_coef``, 1.5 mm of wire,
and those pins were clocked 0.5 ns after their capture registers. Weighing
distance at 1 ps a micron and giving each leaf one macro pin at most halved
that:

==============================  ==============  ==============
Macro pin against capture mean  0.3 ps/um       1 ps/um, one each
==============================  ==============  ==============
worst (``u_hist0`` clk0)        +0.527 ns       +0.277 ns
lane banks, worst               +0.180 ns       +0.169 ns
lane banks, most                under 0.04 ns   under 0.04 ns
==============================  ==============  ==============

The shared macros in the west still arrive 0.2 to 0.28 ns late, because the
root branch has few registers near them (their capture registers are on the
engine branch). A buffer of their own, fed one level up the tree, would take
that out.

After repair
------------

========================  ==========  ==========
Figure                    slow        fast
========================  ==========  ==========
setup WNS                 +0.43 ns    +2.95 ns
setup TNS                 0           0
hold WNS                  +0.18 ns    +0.04 ns
port register arrival     1.375 ns    0.556 ns
port register spread      13 ps       10 ps
========================  ==========  ==========

Setup was repaired with a 0.1 ns margin and hold with a 0.1 ns margin, the
hold repair with ``scan_en`` and ``test_mode`` let go so that the shift paths
are padded too. Hold repair left a few endpoints between +0.04 and +0.1 ns
(RSZ-0064). The stage took 27 s and 1.4 GB on six threads.
