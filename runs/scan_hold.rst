Macros held in scan shift
=========================

The scan shift check used to force the macro model's collision check off,
because the shifted state reached the macro selects. With the check on and
every select watched, the final layout of 183ba4f failed it: 27 of the 28
selects went low during a shift of 1,661 clock edges, and the model saw a
read and a write of one address:

.. code-block:: text

   u_ola.u_macro: port 1 reads address 223 while port 0 writes it
   SCAN SHIFT FAIL macro u_spec.u_macro: csb0 not held high at 1459 of 1661 clk0 edges, first at 20.0 ns
   SCAN SHIFT FAIL macro u_ola.u_macro: csb1 not held high at 1460 of 1661 clk1 edges, first at 20.0 ns

The memory wrapper now deselects both ports while its ``hold`` input is high,
and ``hold`` is ``scan_en`` (commit 96923aa, design review row D6). Synthesis
gives 80,915 cells, 191 more than the frozen netlist. Each run below is on
four threads.

Runs
----

====  ====================================================  ===========  =============  =========  ==========================
Run   Layout                                                Flow slack   Sign-off       Hold (ff)  Slew pins over at ss
                                                            final        setup (ss)
====  ====================================================  ===========  =============  =========  ==========================
h1    new netlist, outline from 58% (one row taller)        +0.16 ns     +0.040 ns      +0.090 ns  2 clock buffer inputs
h2    h1's routed database, ECO with the wide clock rule    +0.15 ns     +0.132 ns      +0.086 ns  4 signal pins (1.075 ns)
h3    new netlist in the frozen outline, the wide clock     +0.58 ns     not reached    not        not reached
      rule in the ECO (no net needed it)                                 (crossings     reached
                                                                         failed)
h4    h3 with the first stage moved ahead of the lockup     +0.17 ns     +0.051 ns      +0.084 ns  0 (worst 0.51 ns)
      latch in the scan stitch
====  ====================================================  ===========  =============  =========  ==========================

h1 grew the core by one row (2,575.84 um of die height against 2,573.12),
since the floorplan sizes the core from the netlist at 58%. Its global route
read -1.27 ns with an overflow of 2,755 before repair, and sign-off (``--only
slack,electrical,clocks,antenna``) met setup by only 0.040 ns. Two clock
buffer inputs on the core tree were over the 0.75 ns limit at ss:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_9_4_0__000898_/A 0.7651 ns (at most 0.75), clkbuf_10_2_0__000898_/A 0.7509 ns (at most 0.75)

The net into ``clkbuf_9_4_0`` is a trunk of the tree whose two loads stand
on either side of the macro ``second_pair.u_bank_re_1`` of lane 0. The tree
builder placed them on straight-line estimates (0.9 mm), and the router took
the trunk round the macro through the channel to its east, 2,138 um on met3
and met4. The flow's own extraction read 0.699 ns there. The repair rounds
leave clock nets alone, and the long-net move of the ECO took signal nets
only.

The ECO stage now gives long clock nets (over 200 um) whose slew at ss is
over 0.60 ns a rule of twice the width and spacing, and routes them again
before the repair rounds. On h1's routed database (h2) three trunks took it
(0.699, 0.677 and 0.616 ns in the flow) and no clock pin was over at
sign-off. h2 still failed electrical, on a signal net driven by a repair
buffer (``rebuffer14546``, 1.075 ns), which the ECO had not listed as near
the limit. Its two pins lie 192 um apart, and its wire was 191 um in the
routed database and 554 um after the ECO, which did not list it when it read
the slews before its long-net move. The ECO reads no slew after its last
reroute, in which the router lengthened this neighbour's wire, so such a net
is seen first at sign-off.
That net was not followed further, because h3 replaced the layout.

h3 holds the core height of the RTL freeze (``CORE_HEIGHT``), so the outline
stays 3,392.96 x 2,573.12 um at 58.01% starting utilization. Its placement
came out differently: global route met +0.05 ns after repair with an
overflow of 521, the ECO found no clock net over 0.60 ns and moved one long
signal net to met3 and met4, and the flow ended at +0.58 ns setup and
+0.11 ns hold.

The whole sign-off run on h3 failed crossings after 12 minutes, and was
stopped after 30, once h4 was routed:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 746 s
           fail synchroniser/u_hop.link_ready: u_rx_fifo.wr_gray[1] to u_rx_fifo.u_wr_gray_sync.stage_1[1]: stage 1 of 2 (u_rx_fifo.u_wr_gray_sync.stage_1[1]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_4, u_rx_fifo.u_wr_gray_sync.stage_2[1]

The scan stitch kept a chain from ending on a synchronizer's first stage,
but not a branch's run. In h3 the first stage ``stage_1[1]`` was the last
flop of its clock-gate branch in chain 12, so the lockup latch into the next
branch loaded its output. The stitch now moves the nearest other flop of the
run behind such a stage (``u_rx_fifo.rd_gray[0]`` in h4). The rest of h3's
run that had finished (lock, design, size, bench, coverage, structure,
placement, antenna, equiv, grid, macros, gatesim, mutants) passed.

h4 changed one scan connection, and the placement that followed differed
again: global route read -0.48 ns after repair with an overflow of 544, the
ECO again found no clock net over 0.60 ns and moved one signal net, and the
flow ended at +0.17 ns setup and +0.10 ns hold.

Checks of h4
------------

The project's own checks on h4 passed: ``make scan-shift`` on all 16 chains
(0 to 14 of 1,259 to 1,260 flops, 15 of 623) with 28 of 28 selects held
at 1,661 edges each and the collision check on, and its four bad netlists
rejected (the new one ties ``u_hist0``'s port 0 select low); ``make
four-state``; ``make port-kits`` and ``make port-compare`` (528 tx words
bit-identical between the IHP reference and the routed sky130 netlist);
``make equiv-final`` (equivalent, scan held); ``make check-floorplan``
(62.3% placed, 63.2% with taps). The function checks (lock, design, bench,
coverage, mutants) passed on the new RTL, and ``make equiv`` proved the
synthesized netlist equal to it.

The whole sign-off run on h4 ended SIGNOFF PASS with 29 checks passed (Whole
sign-off run of d831b32). Setup at ss is met by 0.051 ns, less than the
+0.388 ns of the layout before the change, and no pin is over a limit.
