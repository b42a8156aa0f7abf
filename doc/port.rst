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

Both netlists were synthesized from the RTL of commit c21ef91 at LANES = 2
with every register kept, by ``make synth`` and ``make synth-ihp`` in a
fresh build folder. The sky130 netlist is the one the released layout was
built from (run r1), the same bit for bit. Each kit is read at its slow
corner. The IHP SRAM has a slow view, while the sky130 SRAM has a typical
view only, so sky130 paths through a macro rest on its typical model.

===============================  ==========================  ==========================
Figure                           IHP at 110 MHz              sky130 at 100 MHz
===============================  ==========================  ==========================
corner, period                   slow_1p08V_125C, 9.09 ns    ss_100C_1v60, 10.0 ns
cells, macros included           140,264                     80,915
registers                        19,522                      19,522
cell area                        2,072,082.7 um2             1,008,235.7 um2
macro area                       2,109,102.0 um2             3,983,538.6 um2
worst slack, layout estimate     +0.222 ns                   +0.110 ns
worst slack, before repair       -1.604 ns                   -11.432 ns
total negative, before repair    -734.2 ns                   -26,533.0 ns
netlist sha256                   ``02c60368...``             ``12eb0c41...``
run time (wall, CPU, memory)     25.5 s, 60.8 s, 767 MB      23.0 s, 52.0 s, 697 MB
===============================  ==========================  ==========================

The full hashes are ``02c60368531477925db97196109fee8b06695e09439f996c252cb73f44a11e67``
(IHP) and ``12eb0c41331c811c88d87bbebc8cf1deb88296f4b40fbbc390863387eb81ab91``
(sky130).

The IHP netlist has 59,349 more cells for the same registers. The IHP
library offers no enable flip-flop, so each of the 17,238 registers that
sky130 maps to ``edfxtp_1`` becomes a plain flip-flop with a select in
front of it. That shows in the select and inverter counts (27,606
``a22oi_1`` and 21,951 ``inv_1`` against 1,335 and 3,290 in sky130).

Synthesis gives two slack figures, and both come from the reports beside
each netlist. The layout estimate (``estimate.txt``) counts the wires of a
rough placement, a clock tree and the buffers that layout will add. The
figure before repair (``paths.txt``, 40 paths) takes ideal clocks and wires
by fanout alone, with nothing buffered.

======  ==================  ===================  ==================================================  ==============================================  ==========
Kit     Figure              Path class           Start                                               End                                             Slack
======  ==================  ===================  ==================================================  ==============================================  ==========
IHP     layout estimate     SRAM read            ``u_lane[1].u_core.u_bank_re.u_macro`` B_DOUT[2]    ``u_lane[1].u_core.history_re[2][2]``           +0.222 ns
IHP     before repair       divider              ``u_lane[0].u_core.u_divider.divisor_triple[0]``    ``u_lane[0].u_core.u_divider.remainder[5]``     -1.604 ns
sky130  layout estimate     multiply-accumulate  ``u_lane[0].u_core.update_operand_b_im[7]``         ``u_lane[0].u_core.u_update.ii_high[27]``       +0.110 ns
sky130  before repair       other (enable net)   ``u_fb.overlap_valid[1]``                           ``u_fb.mac1_a_re[0]``, enable pin               -11.432 ns
======  ==================  ===================  ==================================================  ==============================================  ==========

At 110 MHz the IHP estimate is limited by a lane bank's read port. The
macro's B port gives its read data 6.95 ns after the clock at the slow
corner, and the mux into the lane's reference history takes another 1.5 ns,
which leaves 0.22 ns of the 9.09 ns period. The engine's multiplier comes
next (``u_fb.u_mac0.ri_low[1]`` to ``prod_im[40]``, +0.244 ns). Before
repair the worst IHP path is the divider's radix-4 digit step, 42 cells
after the triple-divisor register through the trial subtraction and the
select into the remainder, which arrives at 10.22 ns against 8.62 ns. The
layout estimate times every path within the period, and none of its four
worst is a divider path.

The sky130 figure before repair is an enable net that synthesis leaves to
layout. ``overlap_valid[1]`` drives 27 loads, and an ``o21ai_0`` behind it
drives 48, the enables of the engine's operand register ``mac1_a_re`` among
them, with 17.5 ns of slew. Synthesis leaves 387 such nets to the buffering
of placement, and the layout estimate counts them as built. Routed and timed
by sign-off, the sky130 layout met setup at ss with +0.628 ns (run r1). The
IHP reference is not laid out, so its figures stay estimates of synthesis.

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

Both checks ran on the routed netlist of the released layout, the
``final.v`` of run r1 (sha256
``1df3f4ff28871177be6bb96ab04a5de7bfd304260d634fa246cf61460d7f4a71``),
copied into ``build/release/``, against the IHP netlist above. The command
was ``make port-kits port-compare PORT_NETLIST=build/release/final.v`` at
commit c21ef91, with ``PORT_HOPS`` at its default of 16.

=========================  ===========================================================  ==============================
Target                     Result                                                       Run time
=========================  ===========================================================  ==============================
``port-kits``              pass: 135,187 sky130 cells, 14 macros and 480,228 fill and   9 s
                           tap cells of 252 types, all sky130; 140,250 IHP cells and
                           14 macros of 51 types, all IHP
``port-compare``           pass: 16 output packets, 528 tx words from 2,008 rx words,   60 s (IHP 14 s, sky130 45 s
                           bit-identical between the two netlists and with the case's   of simulation)
                           expected words, 668.9 us simulated
``port-kits-bad``,         every bad input rejected with its own fault line (6 for      21 s
``port-compare-bad``       the kit check, 3 for the compare)
=========================  ===========================================================  ==============================

The four-state run of ``make port-bad`` was not repeated for this record. It
passed on the same routed netlist in run r1, with 0 unknowns. The release
run rebuilds the layout from a clean clone, and its own ``final.v`` gets
the same two checks there.
