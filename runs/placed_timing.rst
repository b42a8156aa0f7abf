Placed timing at the slow corner
================================

The committed flow was run on the two-lane netlist (82,612 cells, 19,226 flops,
14 SRAMs) from ``make layout``. Timing is at ss_100C_1v60 with the functional
constraints, scan flops, clock gates, 5% derates and 0.3 ns of setup
uncertainty, on placement estimates with ideal clocks. The SRAM is timed from
its typical view with a 10% derate, so every path that starts or ends at a
macro is an estimate.

==========================  ==========  ==========
Figure                      Target      Placed
==========================  ==========  ==========
setup WNS                   -0.5 ns     +0.72 ns
setup TNS                               0
hold WNS, ideal clocks                  +0.18 ns
utilization (with taps)     58% start   60.2% (61.1%)
global-route overflow                   12 tracks
slew, capacitance, fanout               no violation
==========================  ==========  ==========

Stage times on six threads, from the stage's own log:

===========================  ========  ===========
Stage                        Seconds   Peak memory
===========================  ========  ===========
floorplan                    1.2       0.22 GB
scan swap                    0.4       0.18 GB
power grid                   1.0       0.24 GB
global placement             9.6       0.94 GB
scan stitch                  3.0       0.26 GB
repair, detailed placement   23.1      1.06 GB
and congestion estimate
whole flow                   57        1.06 GB
===========================  ========  ===========

The four-lane netlist (133,385 cells) took 67 s and 1.93 GB, with WNS +0.49 ns.

Worst paths
-----------

Every endpoint meets setup. The worst ones, from the placed database:

=====================================  ========================================  =======  ========
End                                    Start                                     Slack    Wire
=====================================  ========================================  =======  ========
``u_command.write_word``               ``u_hist1.u_macro/dout0``                 0.72 ns  2,475 um
``u_fb.u_mac1.ii_low``                 ``u_fb.mac_conj``                         0.79 ns  389 um
``u_lane[1].u_core.u_filter.ri_high``  ``u_lane[1].u_core.filter_operand_b_im``  0.81 ns  684 um
``u_lane[0].u_core.noise_scaled``      ``u_regs.presence_ratio``                 0.82 ns  827 um
``u_lane[0].u_core.noise_sum``         ``u_lane[0].u_core.noise_rising``         0.84 ns  707 um
=====================================  ========================================  =======  ========

Three of them depend on wires that the floorplan cannot shorten, so they are
named here for the RTL:

* The host read (``command_unit``) takes ``dout0`` of every macro through its
  read select straight into ``write_word``. The SRAM gives read data after the
  falling edge, so the path has half a cycle, and from ``u_hist1`` in the
  south-west corner it runs 2.5 mm. With another slot order the same path from
  a lane bank in the north-east corner failed by 1.82 ns. A register beside
  each macro group on the read data, as the timing plan has for every SRAM
  output, would take the wire out of the half cycle.
* ``cmac`` negates ``b_im`` for ``conj_b`` in front of the stage-1 multiplies,
  so the select, a 17-bit negation and a 24 x 9 multiply share one cycle. The
  negation could move ahead of the operand registers, where the filterbank and
  the lanes already register ``conj``.
* The configuration registers in ``config_regs`` (``presence_ratio``,
  ``noise_floor``, ``regularization``, ``step_size``) sit with the command unit
  in the west and feed the lanes' multipliers directly, 0.8 mm away. A copy
  registered in each lane would leave the whole cycle to the multiply.

Macro pins
----------

The read port's address and select pins lie on three edges of each SRAM
(dout1, addr1[0:1] and clk1 on one face, addr1[2:6] and csb1 on the east edge,
addr1[7:8] on the other face), and the gap east of each bank carries their
wires. The placed slack at the pins over all 14 macros shows that they are far
from binding (the same flow on the netlist of 80,514 cells, WNS +0.74 ns):

=========================  ======  ===================
Pins                       Count   Worst setup slack
=========================  ======  ===================
addr1                      126     6.97 ns
csb1                       14      5.63 ns
addr0, csb0, web0          154     5.76 ns
din0                       448     4.66 ns
dout0 to its register              0.74 ns (host read)
dout1 to its register              0.93 ns
=========================  ======  ===================

The test modes were timed on the same database with their own constraints
(``constraints/shift.sdc`` and ``capture.sdc``, 25 MHz on both clock ports).
Both gave +2.58 ns of setup and +0.57 ns of hold with ideal clocks, so the
stitched chains and the lockup latches leave nothing to repair at placement.

Every scan flop of an enable register is ``sedfxtp``, whose setup at the slow
corner is 0.91 to 0.96 ns against about 0.7 ns for ``sdfrtp``. The netlist has
about 17,000 of them, so that setup is a part of most near-critical paths.

Not checked here: the clock tree, whose skew and latency come next, extracted
parasitics, hold at the fast corner, and the shift and capture modes.
