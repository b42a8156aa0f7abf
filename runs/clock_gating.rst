Clock gating layouts
====================

These layouts took the block from five clock gates to the banked netlist of
release 1.1 (Beamformer power and clock gating). Each was built with ``make
synth layout final`` at four threads from the commit named, or from the
placed database of the run before it where only the tree stage changed.
Slack figures are the flow's own at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold), on placement estimates at the tree stage and on the router's
parasitics at global route. Release 1.0's layout g1 is the reference: its
registers were clocked 6.13 to 6.57 ns after the pin at the final stage,
and its flow setup was +0.72 ns after the ECO stage.

======  ==========================================  ===========  ==============  ==============  ===========================
Run     Tree below the bank gates                   Latency (1)  Setup, tree     Setup, GR       Outcome
======  ==========================================  ===========  ==============  ==============  ===========================
p1      one gate per bank, at its registers' mean   7.8 ns       -3.22 / +0.09   -2.37           2,972 tracks of overflow
p2      a copy per 20 registers, tree below each    7.5 ns       +0.11           -0.78           root gate enable missed
p3      trees only above the bank gates             1 to 10 ns   -3.56           -               branches unbalanced
p4      the builder's own gate copies               6.8 ns       +0.28           -0.11           ECO limit check, 4 pins
p5      a copy per 10 registers, ``sdlclkp_4``      6.75 ns      +0.26           -0.05           ECO limit check, 3 pins
p6      as p2, with the builder's useful skew       7.5 ns       +0.11           -0.78           no change from p2
p7      as p5, long clock nets upsized and split    7.5 ns       +0.33           +0.04           +0.35 / +0.09 after ECO
p8      as p7, without ``and2_0`` in synthesis      7.3 ns       +0.34           +0.06           ECO limit check, 14 pins
p9      as p7, split only over 1,500 um             6.75 ns      +0.47           +0.02           +0.36 / +0.08 after ECO
p10     as p9, bank gates kept at ``sdlclkp_4``     6.77 ns      +0.39           -0.84           +0.36 / +0.09 after ECO
======  ==========================================  ===========  ==============  ==============  ===========================

(1) Latest register clock arrival at ss at the tree stage. For p1 the
first figure is before the tree stage's repair.

One gate per bank
-----------------

In p1 each bank kept one gate, placed at the mean of its registers. Banks of
up to 1,152 bits spread over a whole lane, so the tree spanned the lane below
the lane gate to reach the bank gates and again below each bank gate. The
registers were clocked up to 7.8 ns after the pin at the tree stage (8.4 ns
on the router's parasitics), against 6.3 ns in 1.0.
Setup repair before global route then added enough buffers to leave 2,972
tracks of overflow, and global route read -2.37 ns on a lane path whose
launch and capture registers were clocked 0.65 ns apart.

Copies of the bank gates
------------------------

The tree stage now copies each bank gate once for each group of registers,
halved along the longer side of their spread, with the copy at its group.
With groups of 20 and a tree below each copy (p2), the copies added a gate
and a buffer level below the lane trees, and the registers came 7.45 ns after
the pin. The path that binds is the root gate's enable, which the lane and
command registers launch at the bottom of the tree into a gate clocked
0.49 ns after the pin::

    Startpoint: u_command.mem_en[0]$_DFF_PP0_
    Endpoint: u_gate_root.u_cell (rising clock gating-check end-point clocked by clk_core)
      8.131 ^ u_command.mem_en[0]$_DFF_PP0_/CLK
     10.635 v u_gate_root.u_cell/GATE
     10.494 ^ u_gate_root.u_cell/CLK
     -0.778   slack (VIOLATED)

Trees built only above the bank gates (p3, the builder's ``-clk_nets``)
left the branches unbalanced. The builder's own gate copies (p4) and copies
of ``sdlclkp_4`` for groups of 10 that drive their registers directly (p5)
both came to about 6.75 ns, with setup within 0.11 ns of met at global
route. The builder's useful skew option (p6) changed nothing.

Long clock nets
---------------

p4 and p5 stopped in the ECO stage's limit check on clock nets. In p5 a
``clkbuf_8`` at (1,822, 1,860) um drove two leaf buffers 560 um south, a
1,040 um net that read 0.83 ns of slew at ss against the tightened limit of
0.66 ns, even with the ECO stage's wide wires. Buffers on every clock net
longer than 400 um (the tree builder's wire repair, 166 buffers in 88 nets)
moved the branches 3 ns apart, and the run was stopped at the tree stage.
p7 upsizes the driver of each tree net whose pins span more than 600 um to
``clkbuf_16`` (10 nets) and buffers only the nets that fan out over
1,000 um (9 nets). Its ECO stage ended with no pin over the limit, setup
+0.35 ns on the root gate's enable and hold +0.09 ns. The nine buffers made
their branches later, and the builder's balance with them, so the tree came
to 7.5 ns against p5's 6.75 ns. That costs the root gate's enable about the
same, since its launch registers sit at the bottom of the tree.

p9 raised the split threshold to 1,500 um, so that no net of this netlist is
split, and the tree came back to 6.75 ns at the tree stage. Its ECO stage's
first limit check found five pins over and its repair round cleared them.
After the ECO stage setup was +0.36 ns, on the core reset synchronizer's
output into the root gate's enable (a free-running register, balanced to the
depth of the banks), and hold +0.08 ns. Sign-off's slack, electrical and
power checks passed on p9, but its clocks check found 9 register clock pins
at 152.65 ps of slew at tt against 150 ps, all behind one copy of lane 1's
cache gate. The builder sizes cells by load and had left 1,996 of the 2,494
bank gates as ``sdlclkp_1`` and 278 as ``sdlclkp_2``; that copy was an
``sdlclkp_2`` driving nine registers over 74 um of wire.

p10 puts every bank gate back to ``sdlclkp_4`` after the builder (2,245 of
them) and keeps it from resizing. Its global route read -0.84 ns on a
filterbank path before repair, and the ECO stage ended with setup +0.36 ns
(the root gate's enable from ``u_lane[0].u_core.phase[2]``) and hold
+0.09 ns, with no pin over the limits. p10 is the release layout. Its tree
clocks the core registers at 6.28 to 7.18 ns at ss (1.0: 5.97 to 6.57 ns),
summed up by unit in ``scripts/clock_summary.py``:

===================  ========  =========  ==================  ==============  ==============
unit                 branches  registers  gates clocked (ss)  registers (ss)  registers (ff)
===================  ========  =========  ==================  ==============  ==============
clk_audio (no gate)  1         111        -                   1.82-2.11       0.59-0.69
clk_core (no gate)   1         40         -                   6.28-6.33       2.03-2.05
u_dispatch           80        587        5.62-6.47           6.55-7.18       2.07-2.26
u_fb                 1158      7,205      5.35-6.33           6.51-7.00       2.06-2.23
u_gate_command       1         278        4.06-4.06           6.78-7.06       2.17-2.25
u_gate_engine        1         661        2.88-2.88           6.45-6.75       2.07-2.15
u_gate_root          1         624        0.43-0.43           6.48-7.02       2.08-2.25
u_lane[0]            565       4,616      3.29-6.46           6.49-7.11       2.07-2.25
u_lane[1]            565       4,615      3.33-6.48           6.55-7.08       2.08-2.24
u_rx_fifo            64        528        1.32-1.51           1.93-2.18       0.61-0.69
u_tx_fifo            64        528        5.89-6.25           6.66-6.88       2.12-2.20
clk_core, all        2436      19,154     -                   6.28-7.18       2.03-2.26
===================  ========  =========  ==================  ==============  ==============

Release 1.0 (layout g1, final stage) for comparison:

===================  ========  =========  ==================  ==============  ==============
unit                 branches  registers  gates clocked (ss)  registers (ss)  registers (ff)
===================  ========  =========  ==================  ==============  ==============
clk_audio (no gate)  1         623        -                   2.02-2.06       0.65-0.67
clk_core (no gate)   1         40         -                   5.97-6.08       1.95-1.99
u_gate_command       1         790        4.20-4.20           6.29-6.50       2.04-2.10
u_gate_engine        1         7,729      3.18-3.18           6.21-6.42       1.99-2.06
u_gate_root          1         1,194      1.05-1.05           5.97-6.57       1.94-2.10
u_lane[0]            1         4,576      3.70-3.70           6.25-6.50       2.04-2.12
u_lane[1]            1         4,575      3.38-3.38           6.13-6.46       1.98-2.09
clk_core, all        6         18,904     -                   5.97-6.57       1.94-2.12
===================  ========  =========  ==================  ==============  ==============

The lane gates are clocked at 3.3 to 3.5 ns as in 1.0, and the copies below
them about 3 ns later, so the lane trees take most of the added latency.

Synthesis without ``and2_0``
----------------------------

p8 built the p7 netlist with ``and2_0`` barred in synthesis and in the
layout. Its setup came out as p7's, but the ECO stage's limit check failed
on 14 pins: clock gate copies of lane 1 and a repair buffer at up to 0.94 ns
against the tightened 0.66 ns. The flow therefore keeps ``and2_0`` in
synthesis and swaps it at the ECO stage, as in 1.0 (design review rows D12
and E4 stay open).
