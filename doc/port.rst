Beamformer port record
======================

The beamformer was moved from IHP SG13G2 to sky130_fd_sc_hd. The RTL is one
source for both kits. Only two wrappers differ, ``sram_512x32`` and
``clock_gate``, which live in ``rtl/ihp/`` and ``rtl/sky130/``. The IHP design
is frozen and is only synthesized, as the reference of the port.

What changed
------------

==========================  ===========================================  ==============================================
Item                        IHP SG13G2 reference                         sky130_fd_sc_hd
==========================  ===========================================  ==============================================
memories                    ``RM_IHPSG13_2P_512x32_c2_bm_bist``          ``sky130_sram_2kbyte_1rw1r_32x512_8``
memory wrapper              A port read/write, B port read only,         port 0 read/write, port 1 read only,
                            ``A_DLY``/``B_DLY`` high, BIST tied off,     full write mask, one clock on both ports
                            full bit mask
clock gate                  ``sg13g2_slgcp_1``                           ``sky130_fd_sc_hd__sdlclkp_1``
core clock                  110 MHz                                      100 MHz
hop latency bound           35 us, 3,850 cycles                          35 us, 3,500 cycles
constraints                 ``constraints/reference.sdc``                ``constraints/func.sdc``, ``shift.sdc``,
                                                                         ``capture.sdc``
==========================  ===========================================  ==============================================

The IHP part kept each lane in two-port macros and the shared buffers in
1024x32 and 512x32 single-port macros. All of them are rebanked onto the
512x32 1RW+1R shape, so both kits use 14 macros with the memory maps of the
interface (Beamformer interface, Memory maps). The wrapper interface, with
read data valid exactly in the cycle after the request, no same-address
read and write in one cycle, and both ports deselected while ``hold`` (tied
to ``scan_en``) is high, is the part of the contract that both kits' macros
meet the same way.

Synthesis figures
-----------------

Both netlists were synthesized from the RTL of commit 6792cc2, the release
(run g1), at LANES = 2 with every register kept, by ``make synth`` and
``make synth-ihp`` in a fresh build folder at commit 7d9637c, which keeps the
RTL, constraints and synthesis script of 6792cc2. The sky130 netlist is the
one the release layout was built from, the same bit for bit as the netlist
of the release clone. Each kit is read at its slow corner. The IHP SRAM has
a slow view, while the sky130 SRAM has a typical view only, so sky130 paths
through a macro rest on its typical model.

===============================  ==========================  ==========================
Figure                           IHP at 110 MHz              sky130 at 100 MHz
===============================  ==========================  ==========================
corner, period                   slow_1p08V_125C, 9.09 ns    ss_100C_1v60, 10.0 ns
cells, macros included           140,513                     81,665
registers                        19,522                      19,522
cell area                        2,071,749.2 um2             1,010,461.6 um2
macro area                       2,109,102.0 um2             3,983,538.6 um2
worst slack, layout estimate     +0.273 ns                   +0.166 ns
worst slack, before repair       -1.545 ns                   -11.326 ns
total negative, before repair    -628.5 ns                   -26,541.5 ns
netlist sha256                   ``04e7c26e...``             ``4036bae3...``
run time (wall, CPU, memory)     27.9 s, 46.9 s, 700 MB      19.9 s, 33.0 s, 661 MB
===============================  ==========================  ==========================

The full hashes are ``04e7c26eb6d4c74d69d3f1a0da8a32bf86df1070b54ad9a47bb6642b92922d19``
(IHP) and ``4036bae360efcc7c275c89758432cef49b566f264c2eda6015a11ebc5653c44f``
(sky130). Both runs were held to two cores beside a whole sign-off run, so
their times are not comparable with the earlier record's.

The bounded lane (design review, D13) is the only RTL change since the
netlists of c21ef91, and it changes both of them.

===============================  ===================  ===================  ===================  ===================
Figure                           IHP, c21ef91         IHP, 6792cc2         sky130, c21ef91      sky130, 6792cc2
===============================  ===================  ===================  ===================  ===================
cells, macros included           140,264              140,513              80,915               81,665
worst slack, layout estimate     +0.222 ns            +0.273 ns            +0.110 ns            +0.166 ns
worst slack, before repair       -1.604 ns            -1.545 ns            -11.432 ns           -11.326 ns
===============================  ===================  ===================  ===================  ===================

The IHP netlist has 58,848 more cells for the same registers. The IHP
library offers no enable flip-flop, so each of the 17,238 registers that
sky130 maps to ``edfxtp_1`` becomes a plain flip-flop with a select in
front of it. That shows in the select and inverter counts (27,307
``a22oi_1`` and 21,537 ``inv_1`` against 1,588 and 3,427 in sky130).

Synthesis gives two slack figures, and both come from the reports beside
each netlist. The layout estimate (``estimate.txt``) counts the wires of a
rough placement, a clock tree and the buffers that layout will add. The
figure before repair (``paths.txt``, 40 paths) takes ideal clocks and wires
by fanout alone, with nothing buffered.

======  ==================  ===================  ==================================================  ==============================================  ==========
Kit     Figure              Path class           Start                                               End                                             Slack
======  ==================  ===================  ==================================================  ==============================================  ==========
IHP     layout estimate     SRAM read            ``u_lane[0].u_core.u_bank_im.u_macro`` B_DOUT[9]    ``u_lane[0].u_core.power[9]``                   +0.273 ns
IHP     before repair       butterfly            ``u_fb.u_mac0.prod_re[14]``                         ``u_fb.twiddled_re_minus[25]``                  -1.545 ns
sky130  layout estimate     multiply-accumulate  ``u_fb.mac0_a_im[0]``                               ``u_fb.u_mac0.ii_low[27]``                      +0.166 ns
sky130  before repair       other (enable net)   ``u_fb.overlap_valid[1]``                           ``u_fb.mac1_a_re[0]``, enable pin               -11.326 ns
======  ==================  ===================  ==================================================  ==============================================  ==========

At 110 MHz the IHP estimate is still limited by a lane bank's read port. The
macro's B port gives its read data 6.95 ns after the clock at the slow
corner, and the select and buffers into the lane's power register take
another 1.48 ns, which leaves 0.27 ns of the 9.09 ns period. A lane's noise
accumulate (``noise_step`` to ``noise_sum``, +0.300 ns) and the engine's
multiplier (``u_fb.mac_b_im[0]`` to ``u_fb.u_mac0.ri_high[31]``, +0.301 ns)
come next. Before repair the worst IHP path is now the engine's butterfly,
43 cells from the product register through the subtraction of the twiddled
term, which arrives at 10.13 ns against 8.59 ns. Next come a lane's fixed
beam (``u_filter`` accumulator to ``fixed_im``, -1.469 ns), the engine's
multiplier (into ``u_fb.u_mac0.ir_high``, -1.376 ns) and the divider's
radix-4 digit step (into ``u_divider.remainder``, -1.338 ns), which was the
worst path at c21ef91. The layout estimate times every path within the
period.

The sky130 estimate is limited by the engine's multiplier. Its operand
register drives 27 pins through a ``clkinv_4`` and 22 more through an
``inv_2`` that synthesis leaves to layout, and the path arrives at 9.12 ns
against 9.29 ns. The lanes' update and filter multipliers follow within
0.04 ns. The figure before repair is the same enable net as at c21ef91,
which synthesis leaves to layout. ``overlap_valid[1]`` drives 28 loads, and an
``o21ai_0`` behind it drives 48, the enables of the engine's operand register
``mac1_a_re`` among them, with 17.5 ns of slew. Synthesis leaves 387 such
nets to the buffering of placement, and the layout estimate counts them as
built. Routed and timed by sign-off, the sky130 layout met setup at ss with
+0.714 ns and hold at ff with +0.101 ns (run g1, ``signoff run --only
slack,electrical,clocks``, Column gaps kept free at placement). The IHP
reference is not laid out, so its figures stay estimates of synthesis.

Port checks
-----------

Two checks close the port. ``make port-kits`` shows that kit-specific RTL
lies only in the wrappers and that neither netlist holds a cell or macro of
the other kit, by each kit's Liberty cell lists. ``make port-compare``
simulates the IHP netlist and the sky130 netlist, each with its own kit's cell
and SRAM models, on the coefficient load and the first 16 back-to-back hops of
``tests/cases/workload``, and compares the two tx streams word for word with
each other and with the reference model's. The IHP netlist runs with its
kit's SRAM model, and the sky130 netlist with the project's model of its
macro. Both checks are seen to fail on bad inputs in ``tests/cases/`` (``make
port-bad``).

Both checks ran on the routed netlist of the release layout, the ``final.v``
of run g1 (sha256
``ba1fa522f9da35e522f0128dd061c79a54f67957574361e5669c24d877140770``),
copied into ``build/release/`` from the layout of the release clone, against
the IHP netlist above. The command was ``make port-kits port-compare
port-kits-bad port-compare-bad PORT_NETLIST=build/release/final.v`` at
commit 7d9637c, with ``PORT_HOPS`` at its default of 16 and the simulator on
two threads.

=========================  ===========================================================  ==============================
Target                     Result                                                       Run time
=========================  ===========================================================  ==============================
``port-kits``              pass: 138,040 sky130 cells, 14 macros and 485,073 fill and   13 s
                           tap cells of 251 types, all sky130; 140,499 IHP cells and
                           14 macros of 49 types, all IHP
``port-compare``           pass: 16 output packets, 528 tx words from 2,008 rx words,   63 s (IHP 18 s, sky130 45 s
                           bit-identical between the two netlists and with the case's   of simulation)
                           expected words, 668.9 us simulated
``port-kits-bad``          every bad input rejected with its own fault line (6)         18 s
``port-compare-bad``       every bad stream rejected with its own fault line (3)        1 s
=========================  ===========================================================  ==============================

The kit check counts the 14 macros apart, so its IHP total is the
synthesis figure less 14. Its sky130 total is that of the routed netlist,
with the buffers and clock tree that layout added.

The four-state run of ``make port-bad`` was made on the same copy of g1's
``final.v`` (``make four-state four-state-bad
FOUR_STATE_NETLIST=build/release/final.v``). The netlist passed with 0
unknowns after reset (66 rx words, 48 of 48 tx words, 7 s), and the copy with
the rx cut toggle's reset cut failed with 4,604 unknown values (12 s). The
release run rebuilds the layout from a clean clone, and its own ``final.v``
gets the same checks there.

The sky130 design now has clock gates that the IHP reference lacks: the port
clock gates of the sky130 SRAM wrapper, and the enable flip-flops that
``scripts/clock_banks.py`` banks behind clock gates after synthesis. A
register gate that entered the shared RTL would enter the IHP reference too,
where a fault common to both netlists cannot show. So ``make port-compare``
also holds the sky130 stream against the IHP reference synthesized from the
RTL of release 1.0 (commit 434ddcc, ``make synth-ihp-1-0``), and both
comparisons must pass. That reference is taken out of git with the release's
constraints and synthesized by the current script into
``build/synth_ihp_1_0/``. It needs a full clone, and the target fails rather
than skipping when the commit is missing. ``make port-reference-bad`` shows
it failing for a commit that is not in the clone and for one that lacks a
file its ``design.json`` lists, and the compare failing without the 1.0
netlist and on a bad 1.0 stream beside good ones.

The comparison with both references was run at commit b44baa7 on the
synthesized sky130 netlist (``build/synth/beamformer.v``), with the simulator
on three threads. The three netlists came from ``make synth synth-ihp
synth-ihp-1-0`` in a fresh build folder on the same sources and scripts, which
a second call at b44baa7 found up to date. Synthesis was held to three cores
beside other runs. The IHP netlist of 1.0's RTL is the netlist of the current
RTL bit for bit, and the one in the synthesis figures above. The only RTL
change since 1.0 that reaches the IHP build is the wrappers' ``clocks_on``
input, which the IHP wrapper leaves unread. The two IHP runs therefore
simulate one netlist today, and they will part only when the shared RTL
changes. The routed netlist was not compared with the 1.0 reference in this
run.

==========================  ===========================================================  ==============================
Target                      Result                                                       Run time
==========================  ===========================================================  ==============================
``synth``                   81,638 cells before banking and 239 bank gates, 19,550       21.6 s
                            registers (28 more than IHP, the SRAM port selects),
                            sha256 ``e0b1a24b...``
``synth-ihp``               140,513 cells, 19,522 registers, sha256 ``04e7c26e...``      20.9 s
``synth-ihp-1-0``           the same netlist as ``synth-ihp``                            18.6 s
``port-compare``            pass: 16 output packets, 528 tx words, bit-identical         46 s (IHP 18 s, IHP 1.0 16 s,
                            between each IHP stream and the sky130 stream and with the   sky130 11 s of simulation)
                            case's expected words
``port-reference-bad``      every fault rejected with its own line (4)                   3 s
==========================  ===========================================================  ==============================

The full hash of the sky130 netlist is
``e0b1a24bbe146adb18987ecdd399559ff97b221d70ccc7eeeb6d592937f00010``.
``make port-bad`` passed as a whole in 25 s.
