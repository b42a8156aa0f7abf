Column gaps kept free at placement
==================================

Two netlist changes had been held back because their placements crowded the
lanes' part of the layout: the lane with every array index bounded (design
review D13) and synthesis without ``and2_0`` (D12). Both had routed globally
with 6,411 and 8,800 tracks of overflow after the first passes, against 1,254
on the netlist of d831b32 (``runs/closure_tree.rst``). The bounded lane's
global route reported its tightest spot at (2,567, 1,366) um, 139% of what
detailed routing can fill. That is the mouth of the 60 um gap between lane 1's
two bank columns (x = 2,580 to 2,640 um), where it opens into the channel
between macro rows 1 and 2. The placer had filled the gap with logic, and
the side pins of both neighbouring macros (the read-write control on one side,
the read address on the other) need those tracks.

The floorplan now puts a soft placement blockage over each column gap beside
each macro row, in both halves of the block (``GAP_BLOCKAGES``, Beamformer
floorplan, Channels). Global placement keeps its cells out of the gaps, and
repair may still put buffers there. The spine and the horizontal channels
are left as they were.

Runs
----

Each run is ``make synth layout final`` at four threads.

=====  ====================================  =======  ==============  =================  ==============  ==============
Run    Netlist and floorplan                 Cells    Overflow after  Global-route setup  ECO limit       Setup, hold
                                                      first passes    before, after       check           after ECO
                                                                      repair (ns)                         (flow, ns)
=====  ====================================  =======  ==============  =================  ==============  ==============
r1     d831b32's lane, gaps open             80,915   1,254           -1.22, +0.12        4 pins, mended  +0.65, +0.12
n1     bounded lane, no and2_0, gaps open    81,361   6,411           -2.59, -2.15        174 pins left   not reached
g1     bounded lane, gaps blocked            81,665   864             -1.54, +0.10        0 pins          +0.72, +0.11
g2     bounded lane, no and2_0, gaps         81,361   1,861           -2.04, -0.80        11 pins left    +0.19, +0.08
       blocked
=====  ====================================  =======  ==============  =================  ==============  ==============

With the gaps kept free the bounded lane (g1) routed with less overflow than
the netlist of d831b32 (864 tracks after the first passes against 1,254),
its tightest spot moved back to the spine (124%, as r1's 125%), and its flow
setup after the ECO stage is 0.07 ns better than r1's. Wire length rose from
8.43 m to 8.65 m, since the lanes' logic now sits beside the gaps rather than
in them.

Without ``and2_0`` (g2) the netlist is still slower at global route
(-2.04 ns), the repair there ends at -0.80 ns, and the ECO stage's limit
check fails on 11 clock pins with slews up to 0.77 ns against the tightened
0.66 ns (clock buffers of the SRAM clock pins ``u_hist0`` and ``u_coef``).
So synthesis keeps ``and2_0`` and the ECO stage still swaps each one for
``and2_1`` (row D12 open).

Sign-off's timing on g1
-----------------------

``signoff run --only slack,electrical,clocks -j 3`` on g1 gave setup at
ss_100C_1v60 of +0.714 ns in func mode (r1: +0.628 ns), +2.17 ns in shift
and capture, and hold at ff_n40C_1v95 of +0.101 ns (r1: +0.107 ns). Slack
(66 items), electrical (28 items) and clocks (24 items) passed. The clock
latency is 6.22 ns (r1: 6.00 ns), the skew 0.70 ns (0.79 ns), the port skew
0.21 ns (0.19 ns) and the worst clock slew 106.9 ps at tt (133.2 ps). The flow's own figure after
the ECO stage, +0.72 ns, is within 0.01 ns of sign-off's, where on r1 the
flow read 0.02 ns more and on d831b32 0.12 ns more. The whole sign-off run
of g1's commit is the release run (``runs/release.rst``).

The function checks of sign-off on the bounded lane (``signoff run --only
lock,design,bench,coverage,mutants -j 4``) passed with the same eight
survivors as before, the equivalence checker proved the synthesized and the
final netlist equal to the RTL with the reference's x as free values
(``make equiv equiv-final``, 16 and 2 minutes beside other runs), and the
bench in the simulator with the lane index check passed, with the bad lane
copy rejected (``make bench-sim index-check-bad``).
