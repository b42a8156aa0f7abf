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

Both netlists come from the same RTL at LANES = 2 with every register kept
(``make synth`` and ``make synth-ihp``, commit of this record). Slack is the
synthesis estimate before any layout, at each kit's slow corner.

=========================  ==================  ==================
Figure                     IHP at 110 MHz      sky130 at 100 MHz
=========================  ==================  ==================
corner                     slow_1p08V_125C     ss_100C_1v60
cells                      140,264             80,915
registers                  19,522              19,522
macro area                 2.109 mm2           3.984 mm2
cell area                  2.072 mm2           1.008 mm2
worst slack (estimate)     -1.60 ns            -11.43 ns
=========================  ==================  ==================

The sky130 estimate is taken before buffering, and most of its misses are
nets of high fanout that placement repairs (placed WNS +0.51 ns on the layout
of d831b32). The IHP reference is not laid out.

Port checks
-----------

Two checks close the port. ``make port-kits`` shows that kit-specific RTL
lies only in the wrappers and that neither netlist holds a cell or macro of
the other kit, by each kit's Liberty cell lists. ``make port-compare``
simulates the IHP netlist and the sky130 netlist, each with its own kit's cell
and SRAM models, on the coefficient load and the first 16 back-to-back hops of
``tests/cases/workload``, and compares the two tx streams word for word with
each other and with the reference model's. Both checks are seen to fail on
bad inputs in ``tests/cases/`` (``make port-bad``).

Results
-------

On the routed sky130 netlist (``final.v`` of the layout of d831b32) and the
IHP reference netlist of the same RTL, ``make port-compare`` gave 16
output packets of 528 words in all, bit-identical between the two netlists
and with the reference model's expected words, and ``make port-kits`` passed
(140,264 IHP cells and the routed netlist's cells each from their own kit,
fill and tap cells included). The IHP netlist was simulated with its kit's
SRAM model and the sky130 netlist with the project's model of its macro.
