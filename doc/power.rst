Power and clock gating
======================

Release 1.0 draws 232.9 mW at the workload (sign-off's power check at
ss_100C_1v60, workload activity, run rel). The SRAM macros take 110.7 mW of
it (68.7 mW from their typical Liberty view and 3 mW counted for each of the
14), the 19,522 registers 58.1 mW, the 2,472 clock buffers 39.1 mW and the
rest of the logic 25.1 mW. The standard cells alone take 122.2 mW. Release
1.1 must bring the total to 186 mW and the standard cells to 98 mW at the
same corner and workload, with the function, the outline and the timing
margins of 1.0.

Almost all of the register and clock power is spent on registers that hold
their value. Of the 19,522 registers, 17,238 are enable flip-flops
(``edfxtp`` in synthesis, ``sedfxtp`` after the scan swap) that take every
clock edge and recirculate their data, and the clock tree below the five
gates of 1.0 (root, engine, command and one for each lane) toggles in every
cycle of a hop. The SRAM view charges its energy on every edge of ``clk0``
and ``clk1``, selected or not, so each macro draws 4.4 to 5.5 mW while idle.

The plan has four parts: gate the SRAM port clocks, bank the enable
flip-flops behind clock gates, rebuild the clock tree for the new gates, and
stop what toggles between hops. The IHP reference is not changed.

SRAM port clocks
----------------

Each port of a macro gets its own clock gate inside the sky130 SRAM wrapper
(``rtl/sky130/sram_512x32.v``), on the wrapper's clock. The gate of port 0
is enabled in a cycle where port 0 is selected and in the cycle after it,
and port 1 likewise. The cycle after is needed because the simulation model
of the macro sets its read data unknown on the edge after a read, and a use
of the data in the wrong cycle must still show as an unknown. Both gates
also run throughout the core reset (``clocks_on``, the inverted
synchronized core reset) and scan shift. The model arms its same-address
check (port 1 reads an address that port 0 writes) on an edge of ``clk0``
with both ports idle, and the reset cycles give it such edges before the
first access, as the free-running clock of 1.0 did (design review row F1).

============  ===========================================================
Signal        Rule
============  ===========================================================
select        ``p0_en & ~hold`` (port 0), ``p1_en & ~hold`` (port 1)
selected      register of select, on the wrapper's clock, no reset
gate enable   ``select | selected``
test enable   ``hold | clocks_on`` (``scan_en``, core reset)
============  ===========================================================

In shift, ``hold`` deselects both ports whatever the scan state, as in 1.0
(design review row D6), and the clocks run. Each wrapper adds two gates and
two registers, 28 of each for the 14 macros. The half-cycle read (data
after the falling edge into registers on the next rising edge) is timed with
the gate in the clock path at ss and ff. The gate's enable must meet the
gate's setup at the gate, which is clocked earlier than the macro pin by the
wire and buffers below the gate.

Register banks
--------------

Synthesis maps every register that holds its value on some path to an
enable flip-flop. The synthesized netlist of 1.0 has 241 distinct enables
(clock and enable net pairs) over its 17,238 enable flip-flops: 1,152 bits
behind one enable in each lane's cache, 934 in each lane core, and down to 2
bits. A script after synthesis (``scripts/clock_banks.py``) puts each bank of
at least 4 bits behind one ``sdlclkp_1`` with ``GATE`` on the enable, ``SCE``
on ``scan_en`` and the bank's clock on ``CLK``, and turns its flip-flops into
plain ones (``dfxtp``, ``sdfxtp`` after the scan swap). Smaller banks keep
their enable flip-flops.

The threshold follows from area and clock energy. A gate is 18.8 um2 and
each banked bit saves 10.0 um2 (``sedfxtp_1`` 36.3 um2 against ``sdfxtp_1``
26.3 um2), so two bits pay for the area. In energy per cycle at
ss_100C_1v60, the gate's clock pin costs 21.5 fJ and its output about 16 fJ
in each enabled cycle, while a banked bit's clock pin costs 30.5 fJ against
35.9 fJ for the enable flip-flop. A bank of two bits then breaks even at an
enable duty of about 69%, four bits at 90%, and seven bits or more pay at
any duty. We keep 4 bits as the threshold, with that margin for banks whose
enables are on most of the time. On the synthesized netlist of this release
it adds 239 gates for 17,236 bits, and 2 bits stay on enable flip-flops
(``build/synth/banks.txt`` lists every bank).

The synthesized netlist that sign-off and the layout read is the banked one.
Its proof against the RTL takes each library clock gate as an enable of its
registers.

Scan and test mode
------------------

Every gate, old and new, has ``SCE`` on ``scan_en``, so every register is
clocked through shift whatever the enables hold. Capture runs with
``scan_en`` low, and the banks' gates then follow their enables as in
function. ``test_mode`` is not used by the new gates. Sign-off times the
shift mode with ``scan_en`` held high and the capture mode with it low.

Enable timing
-------------

A bank's enable came to the ``DE`` pin of each flip-flop in 1.0 and now comes
to the gate. The gate is clocked one gate delay (0.33 to 0.47 ns at ss)
ahead of its registers, but its ``GATE`` setup is 0.30 to 0.44 ns less than
``DE``'s and the enable no longer drives the bank's ``DE`` pins, so the net
loss is 0 to 0.3 ns. Hold at the gates is checked at ff. The registers that
launch the enables are clocked at the gates' depth or later, so hold at the
gates does not bind.

The enable that binds is the root gate's. The root gate is clocked near the
pin and its enable comes from registers at the bottom of the tree, so every
nanosecond of latency below the root is lost on that path (design review
row E1). The clock tree is therefore built to keep the banks' depth close to
that of 1.0.

Clock tree
----------

The tree stage places every gate below the root at its registers and copies
each bank gate (``sdlclkp_4``) once for each group of at most 10 of its
registers, halved along the longer side of their spread, with each copy at
its group. A copy then drives its group directly, where 1.0 had a leaf
buffer. The tree builder sizes cells by load and would leave most copies as
``sdlclkp_1``, whose groups reach 153 ps of clock slew at tt against
sign-off's 150 ps, so every copy goes back to ``sdlclkp_4`` after the
builder, which has balanced the copies against the free-running registers.
Groups of 20 with a tree below each gate (layout p2) clocked the registers
7.45 ns after the pin at the tree stage, against 6.2 ns in 1.0, and
the root gate's enable missed setup by 0.78 ns at global route. Groups of 10
gave 6.75 ns. Trees built only above the bank gates (layout p3) left the
branches unbalanced, with 1 to 10 ns of latency.

The free-running registers beside the root (reset and link synchronizers,
the rx FIFO's read side) stay balanced to the depth of the gated registers,
since sign-off's skew spans every ``clk_core`` sink and an early one costs
hold repair at ff.

Idle
----

Between hops the root gate stops ``clk_core`` below it. What still toggles
is the tree above the root gate, the registers outside it (synchronizers,
reset logic, the rx FIFO's read side) and the whole ``clk_audio`` domain at
12.288 MHz, which carries the packet port and the FIFOs' audio sides.

Reference
---------

The shared RTL does not change for the register banks, which are made after
synthesis of the sky130 netlist alone, and the IHP wrapper keeps its macro
clock ungated. The IHP reference of the new RTL is therefore the reference
of 1.0. The port comparison still holds the new sky130 netlist against both
the reference synthesized from the new RTL and the one synthesized from
1.0's RTL.
