Clock gates at their registers
==============================

The whole sign-off run of d831b32 met setup at ss_100C_1v60 by 0.051 ns, on a
clock gate's enable (``u_command.request_valid`` to ``u_gate_root.u_cell``
GATE, ``runs/worst_paths.rst``). That register is clocked behind the root and
command gates at 6.91 ns, while the root gate's own clock pin is at 1.06 ns,
so 5.85 ns of the cycle is gone before 3.48 ns of logic. Every gate enable
path loses the latency of the tree below its gate, and the other classes lose
the 5% derate on the tree's unshared part. The tree was 6.5 ns deep because
the placer left all four inner gates in the spine (x = 1,010 to 1,160 um)
beside their enable logic: the builder clocked each lane gate at the depth of
the root's registers (2.8 to 3.3 ns) and then spanned the 1 mm out to the
lane below it in eight levels (3.2 ns). The free-running registers of
``clk_core`` were then delayed to match through a chain of 21 buffers.

Trials at the tree stage
------------------------

Each trial ran ``make cts`` on the placement of d831b32 (layout h4) and read
the builder's latency line (``CTS-0901``) and the setup slack after the
stage's repair, on placement estimates at the slow corner.

=====  =============================================  ==============  ===========
Run    Change                                         clk_core (ns)   Setup (ns)
=====  =============================================  ==============  ===========
h4     none (d831b32)                                 5.83-6.28       +0.33
ec1    inner gates at their registers, root gate at   6.10-6.53       -0.15
       the mean of all its registers
ec2    inner gates at their registers, root kept      5.16-5.57       +0.49
ec3    ec2, clusters of 40 within 120 um              6.02-6.42       -0.15
ec4    ec2, clusters of 30 within 100 um, buffers     6.74-7.27       not read
       at most 500 um apart
ec5    ec2, load ratio 0.8                            5.37-5.85       +0.57
ec6    ec2, gate copies allowed                       5.16-5.57       same as ec2
=====  =============================================  ==============  ===========

Moving the root gate (ec1) put the trunk to the engine's west columns below
it. Larger clusters (ec3, ec4) made the builder join far clusters in twos and
gave more levels, not fewer. The builder made no gate copies (ec6).
The load ratio of 0.8 (ec5) gave the best slack after the stage, with the
lanes' multipliers still worst there.

Routed and signed off on the same netlist
------------------------------------------

Run ec5 went on through routing, the ECO stage and fill (``make final``),
and the sign-off command timed it (``signoff run --only
slack,electrical,clocks -j 8``, 30 minutes):

===============================  ================  ================
Figure (sign-off)                d831b32 (h4)      ec5
===============================  ================  ================
setup, func, ss_100C_1v60        +0.051 ns         +0.493 ns
setup, func, tt and ff           +2.26, +3.04 ns   +2.37, +3.05 ns
setup, shift and capture, ss     +2.36 ns          +2.63 ns
hold, ff_n40C_1v95               +0.084 ns         +0.111 ns
clk_core latency (ss)            6.51 ns           6.00 ns
clk_core skew                    0.89 ns           0.81 ns
port skew                        0.18 ns           0.22 ns
clock slew (tt, limit 150 ps)    107.3 ps          133.7 ps
electrical                       passed            passed
===============================  ================  ================

The flow's own figure after the ECO stage was +0.65 ns, 0.16 ns over
sign-off's, the same side and about the size of the 0.117 ns gap measured on
h4 (``runs/worst_paths.rst``). The worst path is still the root gate's
enable, now from ``u_lane[0].u_core.phase[0]``, with 0.44 ns more in hand.
The clock slew rose by 26 ps with the load ratio and stays under its limit.

Netlists that did not place
---------------------------

Two new netlists were laid out with this flow and neither routed cleanly:

=================================  =======  ====================  ==================
Netlist                            Cells    Overflow after first  ECO limit check
                                            global-route passes
=================================  =======  ====================  ==================
d831b32 (h4, ec5)                  80,915   1,261 tracks          passed
lane indexes bounded (row D13),    81,361   6,411 tracks          174 pins over,
without and2_0                                                    up to 1.40 ns
d831b32's lane, without and2_0     81,136   8,800 tracks          not reached
=================================  =======  ====================  ==================

In both, global route crowded the lane channels (lane 1's south channel and
the gap between its columns, x = 2,400 to 3,000 um, y = 1,200 to 1,800 um)
and went round them, and the ECO stage found 107 nets rerouted to over 2 mm
(``u_dispatch.lane_in_fbw`` inputs at the spine, lane 1's update operands and
their scan links). Its new limit check, with the slew limit tightened to
0.66 ns, found 174 pins over, the worst at 1.40 ns, and the stage failed after
two more rounds. The placement of the lane channels is this sensitive to any
change of the netlist (a changed scan link took global-route setup from +0.05
to -0.48 ns between h3 and h4), so both netlist changes are held back, and the
RTL and synthesis stay at d831b32's.

The layout of this commit
-------------------------

Run r1 is ``make synth layout final`` at this commit on the netlist of
d831b32 (80,915 cells, the same netlist bit for bit). It is ec5 with the
ECO stage's and2_0 swap and its final limit check: the check found 4 pins
over the tightened limit (0.66 ns) after the layer move, and one round of
repair and routing left none. The flow read +0.65 ns of setup and +0.12 ns
of hold after fill. The sign-off command then ran its slack, electrical,
clocks, power, IR-drop, antenna and routing checks on it (``signoff run
--only slack,electrical,clocks,ir,power,antenna,routing -j 8``):

===============================  ========================  ========================
Figure (sign-off)                d831b32 (h4)              r1
===============================  ========================  ========================
setup, func, ss_100C_1v60        +0.051 ns                 +0.628 ns
setup, func, tt and ff           +2.26, +3.04 ns           +2.41, +3.06 ns
setup, shift and capture, ss     +2.36 ns                  +2.65 ns
hold, ff_n40C_1v95 (every mode)  +0.084 ns                 +0.107 ns
hold, ss and tt                  +0.46, +0.17 ns           +0.46, +0.21 ns
clk_core at the registers, ss    5.96-6.85 (mean 6.51) ns  5.57-6.36 (mean 6.00) ns
clk_core skew                    0.89 ns                   0.79 ns
port skew, clk_core at ss        0.18 ns                   0.19 ns
clock slew (tt, limit 150 ps)    107.3 ps                  133.2 ps
worst slew at ss (limit 0.75)    0.51 ns                   0.58 ns (an SRAM address)
static IR drop, vccd1 and vssd1  0.90%, 0.84%              0.91%, 0.83%
power (workload)                 233 mW                    235 mW
wire length                      8.31 m                    8.43 m
routing, antenna                 clean                     clean
===============================  ========================  ========================

Every check that ran passed (slack 66 items, electrical 28, clocks 24,
power, ir, antenna, routing; 58 minutes at 8 jobs). IR drop, power and every
path through an SRAM are estimates on the SRAMs' typical model.

The worst paths on sign-off's parasitics (``make worst-paths`` with this
run's SPEF) are, by class, at ss in func mode:

===================  =========  ==========  =============
Class                In worst   Worst (ns)  Dominant part
                     20
===================  =========  ==========  =============
clock gate enable    1          0.628       clock skew
multiply-accumulate  13         0.751       cell delay
SRAM read            6          0.806       cell delay
host read            0          1.018       cell delay
other                0          1.121       cell delay
divider              0          1.420       cell delay
crossing bound       0          2.649       cell delay
===================  =========  ==========  =============

The root gate's enable is still the worst path, now from
``u_lane[0].u_core.phase[0]``, with 0.58 ns more in hand than at d831b32.
The multipliers come next: their launch registers (the lane's ``phase``) are
clocked 0.6 to 0.77 ns after their capture registers inside the same lane
tree, so the tree's own skew inside a lane is their second cost after
7.4 to 7.7 ns of cells. Hold at ff is worst on ``u_dispatch.lane_in_fbw`` to
a lane's beam register (+0.107 ns).

The project's own checks passed on r1: ``make scan-shift`` (16 chains, all
28 macro selects held through 1,661 edges, four bad netlists rejected),
``make four-state`` (0 unknowns), ``make port-compare`` (528 tx words
bit-identical with the IHP reference) and ``make equiv-final``
(equivalent).

What was not run
----------------

No whole sign-off run has been made with this tree. DRC, LVS, crossings,
gate-level simulation and equivalence by the sign-off command were not run
on ec5 or r1, and ec5 had no IR-drop, antenna or routing check. The closure
has been shown on one netlist only, since both new netlists failed to
place (above).
