Beamformer integration notes
============================

The beamformer is handed to the chip as one hard block in sky130_fd_sc_hd,
3392.96 x 2570.40 um. It holds the whole binaural beamformer at two lanes, about
82,000 cells and 14 SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``), laid out
flat. The chip sees two packet ports on ``clk_audio``, two clocks, two
resets, the scan pins and one supply pair. What the ports carry is in the
interface description (Beamformer interface). These notes give what the
chip needs to place, join and time the block.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed
database ``build/layout/final.odb``. Another database can be handed off with
``make handoff HANDOFF_DB=build/layout/11_eco.odb``, for example. The views
are written by the router, in OpenROAD's commands (``flow/handoff.tcl``), and
read back by OpenSTA (``flow/handoff_check.tcl``). They are rebuilt when the
content of the database, the DEF, the GDS, the constraints or the scripts
changes. The tools and their versions are listed in ``tools/README.rst``.

================================  ===================================================================
File                              Contents
================================  ===================================================================
``beamformer.lef``                abstract: outline, every pin with its shapes and antenna data,
                                  every layer up to met5 blocked over the whole block
``beamformer_ss_100C_1v60.lib``   timing view at the slow corner, with max RC
``beamformer_tt_025C_1v80.lib``   timing view at the typical corner, with nominal RC
``beamformer_ff_n40C_1v95.lib``   timing view at the fast corner, with min RC
``beamformer.v``                  final netlist, with taps and fill cells
``beamformer_<corner>.spef``      parasitics of the three corners, for flat timing
``beamformer.sdc``                the block's functional constraints as sign-off reads them,
                                  with port budgets resolved to reference registers
``beamformer.gds``                layout, a copy of ``build/layout/final.gds``
``beamformer.pins``               edge, order, layer and position of every pin
================================  ===================================================================

Each timing view is written in a session of its own, with only that
corner's cell library loaded. With several corners loaded, every view would
get the slow corner's clock-to-output times and hide hold misses at the chip.
The parasitics come from the extraction rules that the PDK derives from its
Calibre rules (``rules.openrcx.sky130A.{max,nom,min}.calibre``). The kit's
``spef_extractor`` rules give about half that capacitance and are not used.

The timing views are timed from a copy of the constraints without the
``set_driving_cell`` lines. The timing model adds a port's driving cell to
every arc from that port, so a view written with the block's assumed clock
driver would count that delay again on top of the chip's own driver. The
written ``beamformer.sdc`` keeps the drivers, since it describes how the
block was closed.

The hand-off checks are part of ``make handoff`` and fail the target:

* the LEF's size and every pin shape must equal the DEF's
  (``scripts/pin_order.py --lef``),
* every timing view is read by OpenSTA, linked in a wrapper, and must show
  106 signal pins, clock-to-output arcs on ``tx_data``, ``tx_valid`` and
  ``rx_ready``, setup and hold on ``rx_data`` and ``rx_valid``, and the scan and
  reset arcs (``build/handoff/check/model_<corner>.log``),
* every SPEF is read by OpenSTA onto the netlist, and every driver that has
  a load must be annotated (``build/handoff/check/parasitics_<corner>.log``).
  Drivers without a load (unused carry outputs and SRAM outputs, antenna load
  cells) have no wire and no entry.

Pins
----

Signal pins are 0.8 x 0.3 um on met3 at the west edge and 0.14 x 0.485 um
on met2 at the south edge. No signal pin is on the east or north edge. Within each group the order is the
pin placer's and not the bus order. ``beamformer.pins`` gives the exact
order of the current layout, counted from the south (west and east edges) or
from the west (south edge). The spans below are those of the current layout.

==============================================  ===========  =====  =============================  ========
Pins                                            Edge         Layer  Span (um)                      Order
==============================================  ===========  =====  =============================  ========
``tx_data[31:0]``, ``tx_valid``, ``tx_ready``   west         met3   y 732.0 to 778.3               1-34
``rst_audio_n``                                 west         met3   y 1005.4                       35
``rst_core_n``                                  west         met3   y 1152.3                       36
``rx_ready``, ``rx_valid``, ``rx_data[31:0]``   west         met3   y 1229.8 to 1338.6             37-72
``clk_core``                                    west         met3   y 1266.5                       49
``clk_audio``                                   west         met3   y 1267.9                       50
``scan_in[15:0]``                               south        met2   x 759.2 to 2635.1              1-34
``scan_out[15:0]``                              south        met2   x 800.6 to 1510.0              12-29
``test_mode``, ``scan_en``                      south        met2   x 808.0 and 1502.6             20, 21
``vccd1``                                       west, east   met5   y 35.88 + 100 n, n = 0 to 25   26 each
``vssd1``                                       west, east   met5   y 85.88 + 100 n, n = 0 to 24   25 each
==============================================  ===========  =====  =============================  ========

The clocks lie within 20 um of the middle of the west edge (1285.2 um),
among the rx pins. The scan pins lie in the gaps between the macro columns
and in the spine. ``scripts/pin_order.py`` checks these sides each time the
pins file is written, and ``make handoff-pins-bad`` shows it rejecting
``tests/cases/bad_pin_order.def``.

Supplies
--------

The block has one supply pair, ``vccd1`` and ``vssd1``, which also supply
the SRAMs. Inside the block the grid uses met1 rails, met4 straps and met5
straps. The met5 straps (3.2 um wide, 100 um apart, alternating nets) run
across the whole block, over the macros too, and each ends in a 3.2 x 3.2 um
pin at the west and at the east edge. The chip must join every strap end on
both edges from met5. The LEF blocks met5 over the whole block, so the chip
grid meets the block at its edges and does not cross it.

Both ends of every strap must be fed. A strap fed at both ends and loaded
evenly drops I R / 8 in its middle, and fed at one end it drops I R / 2. At
the 200 mW that we count for the block (125 mA at 1.6 V), each strap end
carries about 2.4 mA, and the block's own drop is about 18 mV (1.1%) fed at
both ends, but 73 mV (4.5%) fed from the west alone. The derivation is in
the floorplan description (Beamformer floorplan, Power grid).

The specification allows 3% of static drop per rail, and the drops of the
chip and the block add. We take half, 1.5% (24 mV at 1.60 V), for the block,
measured from its strap ends, and leave 1.5% to the chip between its supply
and those strap ends. Sign-off holds the block to that share, and the whole
sign-off run of d831b32 measured 0.90% (14.5 mV) on vccd1 and 0.84% on vssd1
at the workload's 233 mW (an estimate, on the SRAMs' typical model).

Clocks
------

The two clocks are asynchronous and must be kept so at the chip: the block
bounds every path between them itself (see ``constraints/crossings.sdc``)
and needs no phase relation between them. ``clk_audio`` comes from the audio
hub, whose registers the packet ports are timed against. In shift and
capture the tester drives both clock ports at 25 MHz, asynchronous to each
other.

==============  ==========  =====  ==========================  ====================================
Clock           Function    Test   Pin capacitance (ss/tt/ff)  Insertion, earliest to latest (ns)
==============  ==========  =====  ==========================  ====================================
``clk_core``    10.0 ns     40 ns  0.063 / 0.056 / 0.052 pF    ss 5.62-6.40, tt 3.07-3.50, ff 2.04-2.29
``clk_audio``   81.38 ns    40 ns  0.128 / 0.114 / 0.105 pF    ss 1.53-1.59, tt 0.84-0.88, ff 0.56-0.59
==============  ==========  =====  ==========================  ====================================

The insertion delays are those of the views of the closed layout (``make
handoff`` on the final database of d831b32), for a rising edge at the views'
least input slew, from the clock pin to the earliest and the latest sink, SRAM clock pins and gated
branches included. The views give them over the input slew. The chip's tree
must allow for them at its registers that talk to the block. The clock ports were closed with
``sky130_fd_sc_hd__clkbuf_8`` as their driver, and the chip should drive
them with a clock buffer of at most drive 8 and a slew within the views'
``max_transition`` (0.74 ns for ``clk_core`` at the slow corner).

Resets
------

``rst_core_n`` and ``rst_audio_n`` are active low and asserted
asynchronously. Each must stay low for at least 8 ``clk_audio`` cycles
(651 ns) with both clocks running, because the reset of each domain reaches
the other through synchronizers on the other's clock. The chip may release
them in any order and at any time. The first word may be offered on ``rx``
in the first ``clk_audio`` cycle after the release. It is taken once
``rx_ready`` rises, at most 20 ``clk_audio`` cycles after an audio reset and
660 ``clk_core`` cycles plus 20 ``clk_audio`` cycles after a core reset.

In the test modes (``test_mode`` high) the reset pins clear every register
directly through the synchronizers' bypass, and the tester holds them
static during shift.

Host obligations
----------------

* ``test_mode`` and ``scan_en`` are held low in function.
* The host must take ``tx`` words without waiting for ``rx_ready``. An output
  packet (33 words) does not fit the 16-word transmit FIFO, so a host that
  holds ``tx_ready`` low until it can send the next hop stops the block.
* After every core reset the host must load the windows, twiddles,
  fixed-beam weights and steering vectors again. Every memory reads 0 after
  a core reset, except the lane banks' noise-power words.
* A hop's first output sample leaves within 3,500 ``clk_core`` cycles of its
  last input sample only while ``tx_ready`` is high.

Port budgets
------------

Port delays count from the mean clock arrival at the block's port
registers. The written SDC gives each budget with the register nearest that
mean as its reference pin. Every minimum delay is 0 ns.

==========================  =====  =============  ==========  ===========
Ports                       Mode   Clock          Input (ns)  Output (ns)
==========================  =====  =============  ==========  ===========
``rx_*``, ``tx_*``          func   ``clk_audio``  36.6        32.6
``scan_*[0-14]``            func   ``clk_core``   2.0         2.0
``scan_*[15]``              func   ``clk_audio``  16.0        16.0
every port                  test   own clock      8.0         8.0
==========================  =====  =============  ==========  ===========

The hub's budgets leave 44.8 ns of the 81.38 ns ``clk_audio`` period for an
input path inside the block and 48.8 ns for an output path. The reset pins
are bounded only by their paths to the reset synchronizers, one core period
in function.

Every input except the clocks was closed with ``sky130_fd_sc_hd__buf_4`` as
its driver, which gives the slew of a chip-level net that arrives through
repeaters. Every output was closed into 20 fF, the input of a chip-level
repeater and about 100 um of wire. The design-wide slew limit is 0.75 ns.
The chip should keep to these or time the ports with the views.

As an example of the views of the closed layout, the slow view gives
``clk_audio`` to ``tx_data[0]`` 2.89 ns (rising output, at the least input
slew and load of its table) and the fast view 0.96 ns, against the 48.8 ns
that the hub leaves.

Open
----

* The views come from the layout of d831b32, which passed the whole
  sign-off run (Whole sign-off run of d831b32).
* The timing model leaves out path exceptions with ``-through`` or ``-to``,
  so its arcs can be tighter than the block's own timing.
* The SRAMs have a typical view only, which serves at every corner with 10%
  derates. Every figure through an SRAM is an estimate.
* Flat timing of the chip with the block's netlist and SPEF, and the
  comparison of the views against it, has not been run.
