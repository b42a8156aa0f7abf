Beamformer integration notes
============================

The beamformer reaches the chip as one hard block in sky130_fd_sc_hd,
3392.96 x 2573.12 um. It holds the whole binaural beamformer at two lanes,
81,665 synthesized cells and 14 SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``),
laid out flat. The chip sees two packet ports on ``clk_audio``, two clocks,
two resets, the scan pins and one supply pair. What the ports carry is
specified in the interface description (Beamformer interface). These notes
give what the chip needs to place, join, supply and time the block.

The release is the layout that ``make synth layout final`` builds at commit
6792cc2 (run g1 in Column gaps kept free at placement). It contains the lane
with every array index bounded, and its placement had soft blockages over
the 60 um gaps between the macro columns. Unless a figure names another
source, it comes from the views of g1, written by ``make handoff`` at
6792cc2 on that run's ``final.odb``, ``final.def`` and ``final.gds`` (the
hand-off run below). The release run rebuilds this layout from a clean
clone, writes the views that the chip takes and must give the same figures.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from
``build/layout/final.odb`` (``HANDOFF_DB`` picks another database). Views are
built and never committed. They are rebuilt when the content of the database,
the DEF, the GDS, the constraints or the hand-off scripts changes, and the
layout itself is never rebuilt by this target.

================================  ===================================================================
File                              Contents
================================  ===================================================================
``beamformer.gds``                layout, a copy of ``final.gds``
``beamformer.lef``                abstract: outline, pins with their shapes and antenna data,
                                  every layer up to met5 blocked over the whole block
``beamformer_ss_100C_1v60.lib``   timing view at the slow corner, with max RC
``beamformer_tt_025C_1v80.lib``   timing view at the typical corner, with nominal RC
``beamformer_ff_n40C_1v95.lib``   timing view at the fast corner, with min RC
``beamformer_<corner>.spef``      parasitics of each corner, for flat timing of the chip
``beamformer.v``                  final netlist, with taps and fill cells
``beamformer_func.sdc``           constraints of each mode as sign-off reads them, with the
``beamformer_shift.sdc``          port budgets resolved to reference registers
``beamformer_capture.sdc``
``beamformer.pins``               edge, order, layer and position of every pin
================================  ===================================================================

Each corner is written by the router in a session of its own, with only that
corner's cell library loaded, because with several corners loaded every view
would get the slow corner's clock-to-output times and hide hold misses at the
chip. The parasitics come from the PDK's extraction rules derived from its
Calibre rules (``rules.openrcx.sky130A.{max,nom,min}.calibre``), with the kit's
cut resistances. The timing views are written from the functional
constraints without their ``set_driving_cell`` lines, since the timing model
adds a port's driving cell to every arc from that port and the chip's own
drivers would then be counted twice. The written SDC files keep the drivers,
because they describe how the block was closed. The SRAMs have a typical
view only, which serves at every corner with 10% derates, so every figure
through an SRAM is an estimate.

``make handoff`` fails unless every view passes these checks:

* the LEF's size and every pin shape equal the DEF's, and every pin is on
  its side (``scripts/pin_order.py``; ``make handoff-pins-bad`` shows it
  rejecting ``tests/cases/bad_pin_order.def``),
* each Liberty view reads into OpenSTA in a wrapper and shows 106 signal
  pins with the packet, scan and reset arcs,
* each SPEF annotates every driver that has a load,
* each mode's SDC reads onto the hand-off netlist with every name found and
  both clocks defined,
* each Liberty view agrees with the timer on the same layout within 0.02 ns
  (Liberty against the timer, below; ``make handoff-liberty-bad`` shows the
  comparison rejecting the slow view with one arc edited).

The hand-off run took 1,145 s on four threads, its two bad cases included,
and at most 1.44 GB. Each corner's view session took 29 to 32 s (1.41 GB),
each mode's constraints 6 to 9 s and the abstract 2 s. The three timer
sessions of the comparison took 257 to 273 s each and are most of the run.
On the router's own extraction, without port drivers and with the
functional constraints, the corner sessions read this worst slack:

===============  ===========  ===========
Corner           Setup (ns)   Hold (ns)
===============  ===========  ===========
ss_100C_1v60     +0.72        +0.41
tt_025C_1v80     +2.48        +0.20
ff_n40C_1v95     +3.14        +0.11
===============  ===========  ===========

Sign-off's own figures for this layout are +0.714 ns of setup at ss and
+0.101 ns of hold at ff (``signoff run --only slack,electrical,clocks`` on
g1).

Pins
----

Signal pins are 0.8 x 0.3 um on met3 at the west edge and 0.14 x 0.485 um on
met2 at the south edge. No signal pin is on the east or north edge. Within a
bus the order is the pin placer's and not the bus order, so the chip takes
the exact order from ``beamformer.pins``, counted from the south on the west
and east edges and from the west on the south edge. Adjacent signal pins are
at least 1.36 um apart on the west edge (two met3 tracks) and 0.92 um on the
south edge (two met2 tracks).

=================================  ======  =====  ========================  =========
Pins                               Edge    Layer  Position (um)             Order
=================================  ======  =====  ========================  =========
``rx_data[31:0]``                  west    met3   y 1269.22 to 1323.62      1 to 34
``clk_audio``                      west    met3   y 1304.58                 22
``clk_core``                       west    met3   y 1305.94                 23
``rx_ready``, ``rx_valid``         west    met3   y 1345.38, 1348.10        35, 36
``tx_data[31:0]``                  west    met3   y 1391.62 to 1473.22      37 to 72
``rst_core_n``                     west    met3   y 1401.14                 43
``rst_audio_n``                    west    met3   y 1409.30                 45
``tx_valid``, ``tx_ready``         west    met3   y 1420.18, 1421.54        48, 49
``test_mode``                      south   met2   x 759.23                  1
``scan_in[15:0]``                  south   met2   x 760.15 to 2635.11       2 to 34
``scan_out[15:0]``                 south   met2   x 807.99 to 1535.71       12 to 27
``scan_en``                        south   met2   x 1637.83                 28
``vccd1``                          west    met5   y 35.88 + 100 n, n = 0    26 pins
                                   east           to 25                     each edge
``vssd1``                          west    met5   y 85.88 + 100 n, n = 0    25 pins
                                   east           to 24                     each edge
=================================  ======  =====  ========================  =========

The two clocks lie 18.0 and 19.4 um north of the middle of the west edge
(1286.56 um), between the rx data pins. The reset pins and the tx handshake
lie among the tx data pins. The scan pins lie in the gaps between the macro
columns and in the spine.

Supplies
--------

The block has one supply pair, ``vccd1`` and ``vssd1``, which also supplies
the SRAMs. Inside the block the grid has met1 rails, met4 straps and met5
straps. The met5 straps (3.2 um wide, 100 um apart, the nets alternating) run
across the whole block, over the macros too, and each ends in a
3.2 x 3.2 um pin at the west and at the east edge. The chip joins the
block's grid there and nowhere else: its met5 grid meets every strap end on
both edges, and its met4 straps stop at the block's outline, since the LEF
blocks met4 and met5 over the whole block. Both ends of every strap must be
fed. Fed from one edge alone, a strap drops four times as much in the middle
(I R / 2 against I R / 8), which the block's share below does not allow.

The specification allows 3% of static drop per rail, and the drops of the
chip and the block add. The block takes half, 1.5% (24 mV at 1.60 V),
measured from its strap ends, and leaves 1.5% to the chip between its supply
and those strap ends. Sign-off holds the block to that share. Its drop
analysis has not been run on the layout of g1 and is left to the release
run. The grid is built by the same scripts as on r1, where the analysis
(``signoff run --only ...ir,power...``, Clock gates at their registers)
read 0.91% on ``vccd1`` and 0.83% on ``vssd1`` at 235 mW with the workload's
activity. That power counts 3 mW for each SRAM and rests on their typical
model, so it is an estimate. Until the release run gives g1's figure, the
chip should budget 235 mW (147 mA at 1.60 V) for the block.

Clocks
------

The two clocks are asynchronous and must stay so at the chip. The block
bounds every path between them itself and needs no phase relation between
them. ``clk_audio`` comes from the audio hub, whose registers the packet
ports are timed against. In shift and capture the tester drives both clock
ports at 25 MHz, asynchronous to each other.

==============  ==========  =====  ===============================  ==================================
Clock           Function    Test   Pin capacitance, ss / tt / ff    Insertion, earliest to latest (ns)
==============  ==========  =====  ===============================  ==================================
``clk_core``    10.0 ns     40 ns  0.057 / 0.050 / 0.047 pF         ss 5.33 to 6.18, tt 2.90 to 3.38,
                                                                    ff 1.91 to 2.21
``clk_audio``   81.38 ns    40 ns  0.184 / 0.160 / 0.144 pF         ss 1.37 to 1.42, tt 0.77 to 0.80,
                                                                    ff 0.51 to 0.53
==============  ==========  =====  ===============================  ==================================

The insertion delays are the views' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs for a rising edge at the views' least input slew,
from the clock pin to the earliest and the latest register or SRAM clock pin.
They are not derated. The timer on the same layout reads the same figures to
within 1 ps (Liberty against the timer). With the block's 5% derates the
latest arrival at ss is 5% later. The views give the insertion over the
input slew, and the chip's tree must allow for it at each of its registers
that talk to the block. The clock ports were closed with
``sky130_fd_sc_hd__clkbuf_8`` as driver. The chip must drive them with a
clock buffer of drive 8 or less and keep the pin slew within the views'
``max_transition`` (0.717 ns for ``clk_audio`` at ss, the least of the six).

Most of the ``clk_audio`` pin capacitance is wire inside the block. Its root
buffer is placed about 800 um east of the pin, beside the spectra SRAM
(x 799 um, y 1439 um), and the pin's net extracts at 0.176 pF at ss. The
views give that wire as the pin's capacitance, and its delay is already
inside the insertion figures. Sign-off's clocks check passed on g1, with
its worst clock slew 106.9 ps at tt.

Resets
------

``rst_core_n`` and ``rst_audio_n`` are active low and asserted
asynchronously. Each must stay low for at least 8 ``clk_audio`` cycles
(651 ns) with both clocks running (Beamformer interface, Resets). That length
covers one cycle of asynchrony, the two synchronizer stages that take a reset
into the other domain, the two that bring the other side's link reset back,
and the release of both domains' own synchronizers (Beamformer block:
specification, Resets and the link). The chip may release the two pins in any order and at any time. The
first word may be offered on ``rx`` in the first ``clk_audio`` cycle after the
release, and it is taken once ``rx_ready`` rises, at most 20 ``clk_audio``
cycles after an audio reset and 660 ``clk_core`` cycles plus 20 ``clk_audio``
cycles after a core reset.

A core reset takes effect once the audio side has seen it. After
``rst_core_n`` falls, ``rx`` can take a word at each of the next two or three
``clk_audio`` edges, and the core's reset begins just after the edge at which
``rx_ready`` falls, so the core is never in reset while ``rx`` takes a word.
A host that counts the words of a cut packet counts these as taken (Beamformer
interface, Resets). With ``rst_audio_n`` low, the core resets at once.

Both pins reach only the reset synchronizers, which retime their release on
each domain's own clock, so the chip times them as asynchronous inputs. The
views carry a setup arc from each reset pin to the clock of each synchronizer
that it reaches: ``rst_audio_n`` to ``clk_audio``, and ``rst_core_n`` to
``clk_core`` (the inverse of the path to the synchronizers' clears) and to
``clk_audio`` (the audio side's synchronizer of the pin). The chip should not
hold the reset sources to these arcs. In the test modes (``test_mode`` high) the pins clear every
register directly through the synchronizers' bypass, and the tester holds
them static during shift.

Packet ports
------------

Port delays count from the mean clock arrival at the block's port registers,
as sign-off times them. The written SDC gives each budget with the register
nearest that mean as its reference pin. Every minimum delay is 0 ns.

==========================  =====  =============  ==========  ===========
Ports                       Mode   Clock          Input (ns)  Output (ns)
==========================  =====  =============  ==========  ===========
``rx_*``, ``tx_*``          func   ``clk_audio``  36.6        32.6
``scan_*[0-14]``            func   ``clk_core``   2.0         2.0
``scan_*[15]``              func   ``clk_audio``  16.0        16.0
every port but the clocks   test   own clock      8.0         8.0
==========================  =====  =============  ==========  ===========

The hub's budgets leave 44.8 ns of the 81.38 ns ``clk_audio`` period for an
input path inside the block and 48.8 ns for an output path. At the pins the
views need far less:

=========================  ==============  ==============  ==============
Arc (``clk_audio``)        ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=========================  ==============  ==============  ==============
largest input setup        10.21 ns        5.11 ns         3.13 ns
                           (``tx_ready``)  (``tx_ready``)  (``tx_ready``)
largest input hold         0.35 ns         0.22 ns         0.18 ns
                           (``rx_valid``)  (``rx_valid``)  (``rx_data``)
latest clock to output     5.11 ns         2.67 ns         1.69 ns
                           (``tx_data``)   (``tx_data``)   (``tx_data``)
earliest clock to output   3.44 ns         1.82 ns         1.17 ns
                           (``tx_data``)   (``rx_ready``)  (``rx_ready``)
=========================  ==============  ==============  ==============

These are the views' arcs at their least input slew and load, counted from
the clock edge at the block's pin, which is about 1.4 ns (ss) ahead of the
mean register arrival that the budgets count from. Either way the slow
corner's 10.21 ns of setup and 5.11 ns to the output lie far inside the 44.8
and 48.8 ns that the hub leaves. The hold arcs ask the hub to keep its data
for up to 0.35 ns after the clock edge at the pin, which its own
clock-to-output covers as long as its clock does not arrive more than that
after the block's.

Drivers and loads
-----------------

Every input except the clocks was closed with ``sky130_fd_sc_hd__buf_4`` as
its driver, which gives the slew of a chip-level net that arrives through
repeaters. Every output was closed into 20 fF, the input of a chip-level
repeater and about 100 um of wire. The design-wide slew limit is 0.75 ns.
The views themselves are written for a step at each input, and their
tables span input slews up to about 0.75 ns and loads up to the
``max_capacitance`` of each output pin, so the chip can time its own
drivers and loads with them.

Routing keep-outs
-----------------

The LEF blocks li1 and met1 to met5, and the wells, over the whole outline.
The chip routes nothing over the block and reaches its signal pins at the
west and south edges only, on met3 and met2, and its supply pins on met5 at
the west and east edges. The block routes its signals on met1 to met4 and
nothing above, and its met5 carries only the supply straps.

Scan
----

Sixteen chains are stitched by location after global placement. Chains 0 to
14 hold the core domain, 1,259 or 1,260 flip-flops each with 5 lockup latches
(``sky130_fd_sc_hd__dlxtn_1``) in all, and chain 15 holds the 623 flip-flops
of the audio domain. No chain mixes the two clocks. Shift runs at 25 MHz
(40 ns) on both clock ports with ``test_mode`` and ``scan_en`` high, and
capture with ``test_mode`` high and ``scan_en`` low. The tester applies and
strobes every port 8 ns from its clock edge. While ``scan_en`` is high every
SRAM is deselected on both ports, so a shift leaves the memories' contents as
they were. The chain lengths and the latch count are those of g1's
stitching, and equal r1's. ``make scan-shift`` on the layout of run r1
shifted every chain through its full length with no unknown or wrong bit,
and all 28 SRAM selects stayed high through the shift. On g1 it has not
been run and is left to the release run.

The chip must bring ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``
to its test access, hold ``test_mode`` and ``scan_en`` low in function, and
time the test modes with ``beamformer_shift.sdc`` and
``beamformer_capture.sdc``.

What the chip must time itself
------------------------------

* Every path between the chip and the block's ports, with the views, in each
  of its modes: the packet ports against the hub's registers on
  ``clk_audio``, and the scan and mode ports against the chip's test access
  at 25 MHz.
* Its clock trees to the block's clock pins against the insertion delays
  above, at every corner, and hold at ``ff_n40C_1v95`` with the fast view.
* Its own clock uncertainty, which the views leave out.
* The 5% on-chip variation on the views' clock-to-output and insertion
  arcs. The views' setup and hold arcs already hold the block's derates
  (Liberty against the timer), so the chip must not derate those again.
* The reset pins as asynchronous inputs, and the two clocks as asynchronous
  to each other.
* The drop of its own grid up to the block's strap ends, within 1.5% per
  rail.

The block's own paths, its crossings between the clocks and its scan chains
are signed off inside it and need no chip constraint.

Liberty against the timer
-------------------------

For each corner, ``make handoff`` times the hand-off netlist with that
corner's SPEF in OpenSTA (``scripts/liberty_timer.tcl``), with the view's
constraints, a step at every input, no external load, no clock uncertainty
and port delays of 0 ns from the clock edge at the pins. That is the first
point of every table in the view, so no interpolation enters the comparison.
It takes setup and hold at every input, clock to output at every output, and
the earliest and latest clock insertion of each clock, each for a rising and
a falling edge. ``scripts/liberty_compare.py`` then holds the view's arcs to
those figures and fails on a difference over 0.02 ns, and on an arc that
only one side has. The reset pins are not compared (Resets).

The view gives setup and hold with the block's derates, and clock to output
and insertion without them, so the timer's figures are taken the same way.
The largest differences of the hand-off run, view minus timer:

===========================  =====================  =====================  =====================
Arc class                    ss_100C_1v60           tt_025C_1v80           ff_n40C_1v95
===========================  =====================  =====================  =====================
input setup (100 arcs)       -0.0027 ns             -0.0013 ns             -0.0005 ns
                             ``scan_in[12]``        ``scan_in[4]``         ``scan_in[7]``
input hold (100 arcs)        +0.0040 ns             +0.0030 ns             +0.0005 ns
                             ``rx_valid``           ``rx_valid``           ``scan_in[8]``
latest clock to output       +0.0145 ns             +0.0085 ns             +0.0039 ns
(100 arcs)                   ``scan_out[11]``       ``scan_out[1]``        ``scan_out[7]``
earliest clock to output     +0.0029 ns             +0.0010 ns             -0.0006 ns
(100 arcs)                   ``scan_out[11]``       ``scan_out[1]``        ``tx_data[10]``
earliest insertion (4 arcs)  +0.0010 ns             +0.0002 ns             +0.0002 ns
                             ``clk_core``           ``clk_audio``          ``clk_audio``
latest insertion (4 arcs)    -0.0006 ns             -0.0005 ns             -0.0004 ns
                             ``clk_core``           ``clk_core``           ``clk_core``
===========================  =====================  =====================  =====================

Each corner passed with 408 arcs compared. The 0.02 ns threshold sits above
the largest of these (14.5 ps, the latest clock to output at ss) and far below
any fault that matters to the chip. With the first value of ``rx_valid``'s
setup table set to 0, the comparison fails with::

    liberty_compare: FAULT setup rx_valid from clk_audio (rise) differs by -4.8734 ns

With the block's 5% derates, as sign-off times the block, the latest clock to
output is later than the view's by up to 0.498 ns at ss, 0.267 ns at tt and
0.175 ns at ff, and the earliest is earlier by up to 0.510, 0.273 and
0.176 ns (each at ``scan_out[1]``, whose path is the longest). The chip must
add that variation itself (What the chip must time itself).

Not run
-------

* Flat timing of the chip with the block's netlist and SPEF, because there
  is no chip netlist yet. The views and all three SPEF files are handed over
  for it.
* Timing between the views' table points. The comparison reads the first
  point of each table only, so the view's interpolation at 20 fF and at the
  chip's real slews has not been checked against the timer.
* Metal density, because the flow inserts no metal fill and the density
  rules are a check of the whole die. The chip's fill and density check must
  cover the block's area from its GDS.
* LVS inside the SRAMs. Sign-off's LVS compares the block at the SRAMs'
  pins, and their insides are the PDK's own layout and netlist.
* DRC, LVS, the drop analysis and the scan shift simulation of the layout
  of g1. Sign-off ran DRC and LVS clean on the layout of d831b32 and has not
  run them on r1 or g1. All four are left to the release run.
* Paths between the clocks at the ports. The timing model leaves out
  exceptions with ``-to``, so a view has no arc for a path that only a
  crossing bound covers, and the comparison takes only paths launched and
  captured by one clock. On r1 two scan chains ended on FIFO words. On g1
  only chain 10 does, on a tx FIFO word written on ``clk_core``, the clock
  that ``scan_out[10]`` is timed on. Chain 15 ends on a tx data register of
  the packet port. A timer session on g1's netlist and slow parasitics with
  the functional constraints found no path from ``clk_core`` to any
  ``clk_audio`` output, nor from ``clk_audio`` to ``scan_out[0]`` or
  ``scan_out[10]``. The other ``clk_core`` scan outputs were not searched
  for ``clk_audio`` paths. The scan outputs are idle in function, and in
  the test modes the chip times them with the test constraints.
