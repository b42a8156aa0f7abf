Beamformer floorplan
====================

The block is a rectangle that holds 14 SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``,
683.1 x 416.54 um) in a grid of four columns and four rows, with the logic in
the channels between them. The two west columns hold the shared memories and
the free slots for the packet port, the FIFOs, the command unit and hop
control. The two east columns hold the lane banks, one bank pair to a row. A
north-south spine between the halves carries the lane dispatcher. The data
flow runs from the west pins through the engine's memories and the spine to
the lanes. The floorplan script (``flow/floorplan.tcl``) derives every number
below from the netlist, the macro's LEF and ``flow/settings.mk``, so the
figures follow the netlist as it changes. The numbers here are those of the
netlist at two lanes (82,612 cells).

Outline
-------

The core is sized for a starting utilization of 58%, counting the netlist's
cells and the macros over the core area. Taps, scan flops and repair buffers
come on top.

============================  =================================================
Item                          Value
============================  =================================================
cell area of the netlist      1.006 mm2 (82,612 cells)
macro area                    14 x 0.2845 mm2 = 3.984 mm2
core area at 58%              (1.006 + 3.984) / 0.58 = 8.603 mm2
core width                    2 x 60 + 4 x 683.1 + 2 x 60 + 400 = 3372.4, on the 0.46 um site grid 3372.72 um
core height                   8.603 mm2 / 3372.72 um = 2550.8, rounded up to whole rows 2551.36 um
aspect                        1.322 (width over height)
die                           core and 10.12 um on each side, 3392.96 x 2573.12 um (8.73 mm2)
============================  =================================================

The width follows from the macro columns, so the utilization sets the height
and the aspect lands between 1:1 and 1.4:1 for any cell area from 0.73 to
2.6 mm2. Outside that range the spine gives or takes the width that keeps the
aspect at its limit, but it never goes under 200 um, which a netlist of
0.19 mm2 of cells would reach. The height is rounded up to whole rows, so the
starting utilization is never above 58%. At four lanes (1.557 mm2 of cells)
the core is 9.553 mm2 and the aspect 1.19.

Since the RTL freeze the core height is held at 2551.36 um (``CORE_HEIGHT``
in the flow settings), so a later netlist keeps the outline and the floorplan
reports the starting utilization that it gives. The netlist with the macros
held in scan shift (1.008 mm2 of cells) starts at 58.01%.

After the scan swap and placement repair the utilization is 60.2%, and 61.1%
with the taps (5.26 mm2 of cells, taps and macros).

Macro grid
----------

Every macro sits in orientation N (R0) or FS (MX), so that its met4 pins stay
on the horizontal edges. The read-write port (din0, dout0, wmask0 and
addr0[0:1] on the bottom face, the rest of the port on the lower left edge)
and the read port (dout1, addr1[0:1] and clk1 on the top face) lie on opposite
faces. The LEF puts 72 signal pins on the bottom face and 35 on the top. The
rows alternate, starting with FS at the south, so that the two middle channels
that face the read-write ports are shared by two rows each:

=====  ===========  ==========  ==============================================
Row    Orientation  South face  Columns 0 to 3
=====  ===========  ==========  ==============================================
3      N            read-write  ``u_hist0``, ``u_coef``, lane bank re, lane bank im
2      FS           read        free, ``u_spec``, lane bank re, lane bank im
1      N            read-write  free, ``u_fbw``, lane bank re, lane bank im
0      FS           read        ``u_hist1``, ``u_ola``, lane bank re, lane bank im
=====  ===========  ==========  ==============================================

With four lanes, row r holds lane r. With two lanes each lane has two bank
pairs and takes two rows, lane 0 in rows 0 and 1 (``u_bank_re`` and
``u_bank_im`` below, ``second_pair.u_bank_re_1`` and ``u_bank_im_1`` above)
and lane 1 in rows 2 and 3.

The memories that the dispatcher reads most (``u_fbw`` on both ports and
``u_spec``) stand beside the middle of the spine, where the dispatcher is
placed. The histories, the coefficients and the overlap-add buffer, which
the engine uses on both ports, stand at the ends of the west columns, around
the engine in the free slots. Lane banks are found by name pattern and
filled into the east columns by lane, then bank pair, the real bank on the
west.

Channels
--------

The horizontal channels get height in proportion to the macro pins that face
them, so a channel between two read-write faces is about four times as high as one
that faces a single read face. The 885.2 um of channel height (2551.36 um of
core less four macro rows) is shared as 35 : 144 : 70 : 144 : 35. Each macro's
top edge is then moved to 0.8 um above a multiple of 6.9 um, which the router
needs beside these SRAMs.

=================================  ==========  ===========
Channel                            Share (um)  Placed (um)
=================================  ==========  ===========
north edge, read face of row 3     72.4        70.5
rows 2 and 3, read-write faces     297.8       301.1
rows 1 and 2, read faces           144.8       142.4
rows 0 and 1, read-write faces     297.8       301.1
south edge, read face of row 0     72.4        70.2
=================================  ==========  ===========

Each bank pair thus has about the same channel area beside its row, half of
each channel that it faces (about 220 um of height across the east half).
Between the columns of each half there is a gap of 60 um, which carries the
side pins of both neighbours (the read-write control on the west edge of a
macro, the read address on its east edge). The west and
east columns stand 60 um (59.3 um after snapping) inside the core, so the
rows beside them are long enough for taps and their side pins can be reached.

Those pins need the gap's tracks, so a soft placement blockage covers each
gap beside each macro row (``GAP_BLOCKAGES``). Global placement keeps its
cells out, and repair may still put buffers there. Without it the placer
filled the gaps of lane 1 whenever the netlist changed, and global route
overflowed where a gap opens into a channel (139% at the mouth between lane
1's columns for the bounded lane). With it the same netlist routed with 864
tracks of overflow after the first passes, against 1,254 for the netlist of
d831b32 without it (``runs/column_gaps.rst``).

The spine is 400 um wide, twice the plan's 200 um. At 200 um the dispatcher's
broadcast to the lanes and the lanes' outputs needed more vertical tracks than
the spine has beside the middle rows, and global routing overflowed there, at
four lanes and at two (see ``runs/floorplan_channels.rst``).

Placement keeps 5 um free around each macro, both by the rows that tapcell
cuts and in the check. Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed
every 28 um in alternate rows, so every cell lies within 14 um of a tap along
both wells.

Pins
----

=================================  ======  =====  ==================================================
Pins                               Edge    Layer  Place
=================================  ======  =====  ==================================================
``clk_core``, ``clk_audio``        west    met3   within 20 um of the middle of the edge
``rx_*``, ``tx_*``, ``rst_*``      west    met3   beside the two free slots of the west column
``scan_*``, ``test_mode``          south   met2   in the gaps between the macro columns and the spine
``vccd1``, ``vssd1``               west    met5   at the west end of every met5 strap, 3.2 um deep
                                   east
=================================  ======  =====  ==================================================

Signals route on met1 to met4 and nothing above, so the block can be joined
from met5 at the chip level.

Power grid
----------

The grid (``flow/pdn.tcl``) has met1 rails on the rows, met4 straps in the
channels and met5 straps across the whole block, over the macros too.

======  ==========  ==========  ===============================================
Layer   Width (um)  Pitch (um)  Use
======  ==========  ==========  ===============================================
met1    0.48        2.72        rails of the cell rows
met4    1.6         27.6        vertical straps, one of each net in any 27.6 um
met5    3.2         100         horizontal straps, ending in the supply pins
======  ==========  ==========  ===============================================

The met4 pitch puts at least one strap of each net into every 60 um gap less
its halos, so no row piece beside a macro is left without supply. Each macro
joins the grid where the met5 straps cross its met4 supply rails at its west
and east edges (four straps of each net cross every macro).

The chip feeds the grid only at the strap ends on the west and east edges, so
the drop is largest in the middle of each strap. A strap fed at both ends and
loaded evenly drops I R / 8, where I is its current and R its resistance. We
count 200 mW for the block: about 60 mW of logic (estimated at placement of
the four-lane netlist), about 30 mW for the clock tree that is not built yet,
and 3 mW for each of the 14 SRAMs. That is 125 mA at 1.6 V. The 26 straps of
a net share that current, and each has 0.0285 ohm/sq x 3393 um / 3.2 um =
30.2 ohm, so the drop in the middle is 125 mA / 26 x 30.2 ohm / 8 = 18.2 mV,
1.1% of 1.6 V. The met4 straps
gather current over 100 um between met5 crossings (22 uV) and the met1 rails
over 27.6 um between met4 straps (a few uV), so the 3% limit leaves room for
about three times the counted power.

OpenROAD's grid analysis of the placed two-lane design, fed at the supply pins
alone, agrees with that. With 25 mW of logic (input activity 0.2, ideal clocks)
and 3 mW for each SRAM, 67 mW in all, it gave a worst drop of 5.2 mV (0.33%)
on vccd1 and 4.8 mV (0.30%) on vssd1, where the formula gives 6.1 mV for 67 mW.
Every shape of both nets is connected (check_power_grid). The sign-off drop
analysis, with the workload's activity and the clock tree, has not been run,
and the SRAM figures rest on their typical view.

Scan
----

Every flop is swapped for its scan version after the floorplan
(``flow/scan_swap.tcl``), the enable flops included (``edfxtp`` becomes
``sedfxtp``). After the first global placement ``flow/scan_stitch.tcl`` orders
the flops of each clock domain along the die in 50 um bands, east and west in
turn, keeping each clock-gate branch together, and cuts the core domain into
chains 0 to 14 of equal length. Chain 15 holds the audio domain. A lockup latch
(``sky130_fd_sc_hd__dlxtn_1``) goes wherever a chain passes between branches,
and a chain whose last flop would be a synchronizer's first stage ends one flop
earlier. A first stage that would be the last flop of its branch before a
lockup latch changes place with the flop of its branch before it, because the
latch would be a second load on the stage's output. The scan outputs lose their tie cells and take the last flop of their
chain. The placement repair gives ``scan_en`` its own buffer tree.

=======  ===========  =========  ==============
Chains   Flops each   Clock      Lockup latches
=======  ===========  =========  ==============
0 to 14  1,240-1,241  clk_core   5
15       623          clk_audio  0
=======  ===========  =========  ==============

Flow
----

``make layout`` runs the stages below from ``build/synth/beamformer.v`` to a
placed database. Each stage starts a fresh session from the database of the
stage before, and saves an .odb and a DEF in ``build/layout/``, so make
restarts from the first stage whose script, input or settings changed.

=============================  ===========================  ==============  =======
Stage                          Script                       Database        Seconds
=============================  ===========================  ==============  =======
outline, macros, pins, taps    ``flow/floorplan.tcl``       1_floorplan     1
scan flops                     ``flow/scan_swap.tcl``       2_scan          0.3
power grid and supply pins     ``flow/pdn.tcl``             3_pdn           1
global placement               ``flow/global_place.tcl``    4_global        9
scan chains                    ``flow/scan_stitch.tcl``     5_stitch        3
repair, detailed placement     ``flow/place.tcl``           6_placed        24
=============================  ===========================  ==============  =======

The times are those of the two-lane netlist on six threads, 55 s and 1.2 GB
at most for the whole flow. The last stage ends with a global route of the
saved placement, kept out of the database, whose congestion report
(``reports/6_congestion.rpt``) judges the channels. ``make picture`` draws
``placed.png`` from the placed DEF.

Global placement is timing driven, in the placer's routability mode, at a
target density of 0.40. At 0.45 without that mode the lanes' logic packed at
the spine ends of its channels and in the 60 um gaps beside the lane banks,
leaving the east ends of the lane channels empty, and the lanes' routes went
round (Closure of the routed layout, runs e1 to e3).

Clock tree, routing and ECO
---------------------------

``make final`` runs the stages after placement: the clock trees with timing
repair at both corners (``7_cts``), global route with repair on the routes and
antenna repair (``8_groute``), detailed route on met1 to met4 (``9_routed``),
the ECO stage on the routed database (``9_eco``) and fill with the final
checks (``10_final``).

* Before the tree is built, each clock gate below the root (engine, command
  and the two lane gates) is moved to the register nearest the mean position
  of the registers that it drives. The placer had left all four in the
  spine beside their enable logic, 1 mm from a lane's registers, so the
  tree spanned that distance below each lane gate. The root gate stays
  beside its enable logic (see Clock insertion delay below).
* The tree builder clocks the registers. Each SRAM clock pin is then taken
  off the builder's trees and given a pair of clock buffers of its own: the
  first beside the buffer that drives the feed net of the leaf whose
  registers are clocked nearest the mean of the macro's capture registers,
  fed from the net above it, and the second beside the macro pin. The wire
  out to the macro is thus on a net of its own, and neither the leaf nor its
  feed net carries it.
* At global route the limit repair runs again after setup and hold repair,
  with 20% of each slew and capacitance limit in hand, and with ``scan_en``
  and ``test_mode`` let go so that the scan enable's tree is repaired too.
* The ECO stage first turns every ``and2_0`` into an ``and2_1`` of the same
  outline and reroutes its nets, because ``and2_0`` breaks npc.2 beside 65
  other cells. Long clock nets (over 200 um) whose slew at ss is over
  0.60 ns get wires of twice the width and spacing and are routed again.
  The tree builder places a trunk's buffers on straight-line estimates, so a
  trunk whose buffers stand on either side of a macro is routed round it.
  A clock gate copy (already the largest gate cell) whose registers lie
  spread out can drive a slew near sign-off's 150 ps limit at tt, so a gate
  net into registers alone with a slew at ss over 0.252 ns gets a
  ``clkbuf_8`` before its registers. Clock pins read 1.58 to 1.77 times
  their tt slew at ss.
* The root gate's enable is launched at the bottom of the gated tree and
  captured at the gate beside the pin, so it loses the whole latency below
  the root (see Clock insertion delay). Each register whose path into the
  enable has less than 0.30 ns of slack before repair gets a ``clkbuf_16``
  fed from the net two levels above its leaf buffer, shared with the
  registers that meet there, and a leaf buffer left without load is
  removed. A register cannot simply move up its tree, because the nets
  above the leaves carry 0.3 to 0.47 ns of slew at ss. Sign-off read this
  path 0.22 ns below the stage's own timing, which the 0.30 ns covers.
* The stage then repairs setup (to 0.15 ns in hand), hold (0.08 ns)
  and the limits on extracted wires in rounds that reroute the touched nets.
  Long nets (over 200 um) whose slew at ss is still over 0.64 ns, 85% of the
  cells' limit, are moved to met3 and met4, whose resistance per micron is a
  ninth of met1's, and routed again. Antenna repair repeats while a net is
  over the ratio. The stage ends on the timer's own slew and capacitance
  report on its last extraction, with the 0.75 ns slew limit tightened by
  12%, the most that sign-off's extraction was seen to read above this one.
  A pin over it gets up to two more rounds of repair and routing, and the
  stage fails if one is left.
* Every extraction of routed wires sets the kit's cut resistances first
  (9.3 ohm a contact, 4.5 ohm on via, 3.41 ohm on via2 and via3, 0.38 ohm on
  via4), since the platform's technology LEF that the database holds has
  none.

Clock insertion delay
---------------------

The core clock enters on the west edge (y = 1,306 um) and reaches every
register through the root gate, and all but 1,234 of them through a second
gate: the engine's (7,729 registers in the two west columns), the command
unit's (790) and one gate for each lane (4,576 each, over the east half,
about 1.4 x 1.1 mm). The farthest register lies about 3.3 mm east and 1.2 mm
north of the pin.

The insertion delay follows from the distances and the buffers. At
ss_100C_1v60 a ``clkbuf_16`` takes about 0.2 ns on a short load and 0.35 to
0.45 ns driving 300 to 600 um of met3 and met4 with its branch loads, and a
gate about 0.4 ns. The trunk to the far lane end is 4.5 mm, or about eight
stages of 0.45 ns (3.6 ns), and the two gates add 0.8 ns, so no tree of
these cells reaches the far registers in less than about 4.4 ns. Every
other register is then delayed to the same time, since the builder
balances the branches. A lane needs its own levels to split 4,576 registers
into clusters of 20: 229 clusters, joined in twos to fours, take six levels
above the leaf buffers.

With every gate in the spine, each lane gate was clocked at the depth of the
root's registers (2.8 to 3.3 ns) and its tree then spanned the 1 mm from the
spine to the lane (3.2 ns in eight levels). The registers were clocked at
6.08 to 6.63 ns at the tree stage and 6.51 ns at sign-off. With the gates at
their registers and the inner levels built at a load ratio of 0.8, the tree
stage gives (netlist of d831b32):

===============================  =========  ============  ==============
Branch (slow corner, estimate)   Registers  Gate clocked  Registers
===============================  =========  ============  ==============
root gate                        1,194      1.22 ns       5.88-6.11 ns
engine gate                      7,729      3.09 ns       6.03-6.15 ns
command gate                     790        3.83 ns       6.01-6.13 ns
lane 0 gate                      4,576      3.40 ns       6.01-6.17 ns
lane 1 gate                      4,575      3.06 ns       6.01-6.10 ns
clk_core without a gate          40         -             5.80-5.86 ns
clk_audio                        623        -             2.34-2.36 ns
===============================  =========  ============  ==============

Sign-off read 6.00 ns of latency and 0.81 ns of skew on that layout, against
6.51 and 0.89 ns (runs/closure_tree.rst). That is still 1.6 ns over the
floor above, because the builder splits each lane in twos to fours and
balances every branch against the slowest. The load ratio gave 0.2 ns more
latency than the default (5.48 to 5.87 ns at the tree stage) but 0.15 ns
more setup slack after the ECO stage, and it raised the worst clock slew
from 107 to 134 ps (limit 150 ps at tt). Moving the root gate to the mean
position of all its registers made the tree 0.6 ns later (layout ec1),
since the trunk to the engine's west columns then ran below the gate.
``make cts`` writes the
branch table above to ``reports/7_clocks.rpt``, and each later stage to its
own clock report.

Release 1.1 puts 17,236 registers behind 239 bank gates (Beamformer power
and clock gating), and the tree stage copies each bank gate for every group
of up to 10 registers, with the copy at its group: 2,494 gates in all. A
banked register is then reached through three gates, the root, its lane,
engine or command gate and its bank's copy. The copy stands where 1.0 had a
leaf buffer and drives its group directly, so the floor of the slowest
branch stays at about 4.4 ns: seven buffer stages over the 4.5 mm to the far
lane end (3.2 ns), the copy in place of the leaf buffer (0.4 ns) and the two
gates above it (0.8 ns). The tree of the release layout clocks the core
registers at 6.28 to 7.18 ns at the final stage (runs/clock_gating.rst,
layout p10), so it lies about 2.8 ns over that floor. The lane trees take
about 3 ns from the lane gates to the copies, because the builder balances
each of the 565 copies in a lane against the slowest. A
tree of our own from the floorplan (a trunk from the west pin to each region,
the west macros on a branch of their own, ``clk_audio``'s root buffer at its
pin) was not built for 1.1.

Check
-----

``make check-floorplan`` reads the placed DEF with the settings and holds it to
the targets above: utilization, aspect, macro master, orientation, grid and
gaps, halos, pin sides and layers, supply pins, the routing layers of the
limits file, and each chain from its scan input to its scan output.
``make check-floorplan-bad`` runs it on ``tests/cases/bad_floorplan.def``,
which it must reject.
