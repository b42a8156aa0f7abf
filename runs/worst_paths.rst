Worst paths by class, and the flow's extraction
===============================================

The layout of d831b32 (run h4) passed sign-off with +0.051 ns of setup slack
at ss_100C_1v60 and +0.084 ns of hold at ff_n40C_1v95. The flow's own
extracted timing had read +0.17 ns of setup after the ECO stage, whose target
is +0.15 ns (``ECO_SETUP_MARGIN``). We timed the same layout again with
sign-off's own parasitics to see which kinds of path limit it, and then
compared the flow's extraction with sign-off's to find where the 0.117 ns
went.

How it was run
--------------

``make worst-paths`` with ``PATHS_DB`` set to the final database of h4 and
``PATHS_SIGNOFF`` to the whole sign-off run of d831b32 ran five sessions,
each with one mode and one corner loaded, on three threads (63 s in all).
Each session reads the cell view of its corner, the SRAM's typical view, the
layout, the sign-off run's SPEF of that corner, the mode's SDC and then the
SPEF once more, with propagated clocks, on-chip variation and the recovery,
removal and clock gating checks, as sign-off's own timing session does. The
derates are the SDC's, read back from the timer as sign-off's
``effective.sdc`` shows them: 0.95 early and 1.05 late on every cell and
wire, on clock and data paths alike, and 0.90 and 1.10 on the SRAM, whose
typical view serves at every corner. The report equals sign-off's figures:

========================  ================  ==================
Check                     This report (ns)  Sign-off run (ns)
========================  ================  ==================
setup, func, ss           +0.0510           +0.050829
setup, shift and capture  +2.3632           +2.363717
hold, func and shift, ff  +0.0836           +0.083603
========================  ================  ==================

In the tables, ``cell`` is the data path's cell delay, with the startpoint's
own delay from its clock edge (for an SRAM read, clk1 to dout1), and
``wire`` its interconnect delay. ``skew`` is the capture latency minus the
launch latency, and ``derate`` is the time that the derates add to the path,
less the reconvergence credit. ``launch`` and ``capture`` are the two
latencies, and the gates column lists the clock gates that each side passes,
from the root (``root``, ``command``, ``engine``, ``lane[i]``). For setup the
dominant part is the largest of the cell delay, the wire delay, the derate
and the skew that works against the check. For hold only the skew and the
derate count, because the data delay works for the check.

A path takes the first class that fits: a crossing bound
(``set_max_delay``), scan (ending at SCD or SCE, or at a scan port), a clock
gate enable (ending at a gate's GATE pin), an SRAM read (starting at a
macro), the divider (``u_divider``), multiply-accumulate (``u_filter``,
``u_update``, ``u_mac0``, ``u_mac1`` and the lanes' ``filter_operand`` and
``update_operand`` registers), a host read (``u_command``, ``u_regs`` and the
lanes' ``host_*`` registers), or other. Each class's worst comes from the
worst path of up to 2,000 endpoints per path group.

Setup in func at ss_100C_1v60
-----------------------------

===================  ===========  =========  ==========  =============
class                in worst 20  endpoints  worst (ns)  dominant part
===================  ===========  =========  ==========  =============
SRAM read            1            632        0.516       cell delay
multiply-accumulate  17           1044       0.361       cell delay
divider              0            13         1.108       cell delay
host read            1            488        0.576       cell delay
crossing bound       0            213        2.363       cell delay
scan                 0            624        59.257      cell delay
clock gate enable    1            1          0.051       clock skew
other                0            1832       0.581       cell delay
===================  ===========  =========  ==========  =============

The worst path is the root clock gate's enable. Its launching register,
``u_command.request_valid``, sits behind the root and command gates (6.91 ns
of latency), while the root gate's own clock pin is at 1.06 ns, so 5.85 ns
of the cycle is gone before the 3.48 ns of logic start. The root enable is
formed in hop control from the command unit's busy term, which is an OR of
registers clocked behind both gates, so its launch is always that much later
than the gate's own clock. Registering the busy term on the free-running
clock would remove the skew at the cost of a cycle of wake-up, which we have
not tried. The multiply-accumulate paths are 17 of the worst 20,
nearly all in lane 1: operand selection from the lane's phase counter and
the filter's first stage, with 7.6 to 7.9 ns of cells and about 0.8 ns of
skew lost inside the lane's own tree. The SRAM read launches on the falling
edge (half a cycle) and spends 0.47 ns in the macro under the 10% derate.
The host read is a configuration register (``presence_ratio``) into the
lane's noise scaling, and the divider has 1.1 ns to spare.

============================================  =====================================  =====  =====  =====  ======  ======  ======  =======  ===========================  ==========
start                                         end                                    slack  cell   wire   skew    derate  launch  capture  gates (launch / capture)     dominant
============================================  =====================================  =====  =====  =====  ======  ======  ======  =======  ===========================  ==========
u_lane[1].u_core.u_bank_re.u_macro/dout1[27]  u_lane[1].u_core.history_im[11][11]/D  0.516  3.458  0.120  -0.112  0.398   6.303   6.191    root>lane[1] / root>lane[1]  cell delay
============================================  =====================================  =====  =====  =====  ======  ======  ======  =======  ===========================  ==========

=========================================  ==========================================  =====  =====  =====  ======  ======  ======  =======  ===========================  ==========
start                                      end                                         slack  cell   wire   skew    derate  launch  capture  gates (launch / capture)     dominant
=========================================  ==========================================  =====  =====  =====  ======  ======  ======  =======  ===========================  ==========
u_lane[1].u_core.phase[5]/Q                u_lane[1].u_core.filter_operand_b_im[13]/D  0.361  7.899  0.076  -0.731  0.683   6.961   6.230    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.phase[0]/Q                u_lane[1].u_core.filter_operand_b_im[4]/D   0.402  7.760  0.123  -0.822  0.675   6.974   6.151    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.filter_operand_a_re[7]/Q  u_lane[1].u_core.u_filter.rr_low[17]/D      0.421  7.764  0.161  -0.818  0.676   6.962   6.144    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.phase[0]/Q                u_lane[1].u_core.filter_operand_b_re[4]/D   0.427  7.750  0.158  -0.776  0.679   6.974   6.198    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.phase[0]/Q                u_lane[1].u_core.filter_operand_b_im[2]/D   0.440  7.739  0.125  -0.823  0.674   6.974   6.151    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.filter_operand_a_re[7]/Q  u_lane[1].u_core.u_filter.rr_low[19]/D      0.482  7.706  0.161  -0.816  0.674   6.962   6.146    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.filter_operand_a_re[7]/Q  u_lane[1].u_core.u_filter.rr_low[12]/D      0.485  7.688  0.158  -0.818  0.672   6.962   6.144    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.filter_operand_a_re[7]/Q  u_lane[1].u_core.u_filter.rr_low[11]/D      0.493  7.728  0.158  -0.758  0.678   6.962   6.204    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.phase[0]/Q                u_lane[1].u_core.filter_operand_b_im[6]/D   0.499  7.666  0.119  -0.823  0.670   6.974   6.151    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.filter_operand_a_re[7]/Q  u_lane[1].u_core.u_filter.rr_low[16]/D      0.515  7.661  0.161  -0.816  0.671   6.962   6.146    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.phase[3]/Q                u_lane[1].u_core.filter_operand_b_im[7]/D   0.516  7.666  0.105  -0.823  0.670   6.974   6.151    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.filter_operand_a_re[4]/Q  u_lane[1].u_core.u_filter.rr_high[13]/D     0.517  7.681  0.127  -0.818  0.671   6.962   6.145    root>lane[1] / root>lane[1]  cell delay
u_lane[0].u_core.phase[4]/Q                u_lane[0].u_core.filter_operand_b_re[14]/D  0.519  7.876  0.050  -0.742  0.617   7.008   6.265    root>lane[0] / root>lane[0]  cell delay
u_lane[1].u_core.filter_operand_a_re[7]/Q  u_lane[1].u_core.u_filter.rr_low[21]/D      0.527  7.631  0.169  -0.816  0.670   6.962   6.146    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.phase[0]/Q                u_lane[1].u_core.filter_operand_b_re[13]/D  0.532  7.703  0.139  -0.749  0.677   6.974   6.225    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.filter_operand_a_re[7]/Q  u_lane[1].u_core.u_filter.rr_low[23]/D      0.538  7.638  0.166  -0.822  0.670   6.962   6.140    root>lane[1] / root>lane[1]  cell delay
u_lane[1].u_core.filter_operand_b_re[3]/Q  u_lane[1].u_core.u_filter.ir_low[26]/D      0.577  7.848  0.019  -0.771  0.618   6.867   6.097    root>lane[1] / root>lane[1]  cell delay
=========================================  ==========================================  =====  =====  =====  ======  ======  ======  =======  ===========================  ==========

==========================  ===================================  =====  =====  =====  ======  ======  ======  =======  ========================  ==========
start                       end                                  slack  cell   wire   skew    derate  launch  capture  gates (launch / capture)  dominant
==========================  ===================================  =====  =====  =====  ======  ======  ======  =======  ========================  ==========
u_regs.presence_ratio[2]/Q  u_lane[1].u_core.noise_scaled[22]/D  0.576  7.659  0.042  -0.725  0.823   6.891   6.166    root / root>lane[1]       cell delay
==========================  ===================================  =====  =====  =====  ======  ======  ======  =======  ========================  ==========

=========================  =======================  =====  =====  =====  ======  ======  ======  =======  ========================  ==========
start                      end                      slack  cell   wire   skew    derate  launch  capture  gates (launch / capture)  dominant
=========================  =======================  =====  =====  =====  ======  ======  ======  =======  ========================  ==========
u_command.request_valid/Q  u_gate_root.u_cell/GATE  0.051  3.349  0.129  -5.853  0.439   6.912   1.059    root>command / none       clock skew
=========================  =======================  =====  =====  =====  ======  ======  ======  =======  ========================  ==========

Setup in shift and capture at ss_100C_1v60
------------------------------------------

Both test modes give the same report, row for row. The crossing bounds
(``set_max_delay`` of one core period, set from the functional period in
every mode) are the worst 20, from the rx FIFO's words into the command
unit. They are met by 2.36 ns. Every other class has 14 ns or more at the
40 ns test period.

===================  ===========  =========  ==========  =============
class                in worst 20  endpoints  worst (ns)  dominant part
===================  ===========  =========  ==========  =============
SRAM read            0            1934       14.616      cell delay
multiply-accumulate  0            22         29.461      cell delay
host read            0            2          29.676      cell delay
crossing bound       20           1647       2.363       cell delay
scan                 0            664        15.412      cell delay
clock gate enable    0            1          29.151      clock skew
other                0            1154       20.837      cell delay
===================  ===========  =========  ==========  =============

=========================  ===============================  =====  =====  =====  ====  ======  ======  =======  ========================  ==========
start                      end                              slack  cell   wire   skew  derate  launch  capture  gates (launch / capture)  dominant
=========================  ===============================  =====  =====  =====  ====  ======  ======  =======  ========================  ==========
u_rx_fifo.words[10][1]/Q   u_command.state[2]/D             2.363  6.965  0.014  -     0.332   -       -        none / root>command       cell delay
u_rx_fifo.words[10][1]/Q   u_command.packet_error/D         2.468  6.879  0.013  -     0.328   -       -        none / root>command       cell delay
u_rx_fifo.words[10][1]/Q   u_command.state[0]/D             2.470  7.230  0.014  -     0.345   -       -        none / root>command       cell delay
u_rx_fifo.words[10][1]/Q   u_command.state[1]/D             2.636  7.051  0.014  -     0.336   -       -        none / root>command       cell delay
u_rx_fifo.words[15][3]/Q   u_command.host_wdata[3]/D        4.689  4.643  0.010  -     0.222   -       -        none / root>command       cell delay
u_rx_fifo.words[10][30]/Q  u_command.host_wdata[30]/D       5.005  4.331  0.016  -     0.207   -       -        none / root>command       cell delay
u_rx_fifo.words[9][25]/Q   u_command.reg_wdata[25]/D        5.015  4.304  0.028  -     0.206   -       -        none / root>command       cell delay
u_rx_fifo.words[10][30]/Q  u_command.reg_wdata[30]/D        5.021  4.289  0.016  -     0.205   -       -        none / root>command       cell delay
u_rx_fifo.words[10][1]/Q   u_command.remaining[1]/D         5.032  4.305  0.013  -     0.206   -       -        none / root>command       cell delay
u_rx_fifo.words[15][6]/Q   u_command.remaining[6]/D         5.051  4.290  0.013  -     0.205   -       -        none / root>command       cell delay
u_rx_fifo.words[7][16]/Q   u_command.mem_wdata[16]/D        5.080  4.248  0.016  -     0.203   -       -        none / root>command       cell delay
u_rx_fifo.words[9][25]/Q   u_command.host_wdata[25]/D       5.084  4.229  0.029  -     0.203   -       -        none / root>command       cell delay
u_rx_fifo.words[7][4]/Q    u_command.host_wdata[4]/D        5.150  4.189  0.007  -     0.200   -       -        none / root>command       cell delay
u_rx_fifo.words[10][1]/Q   u_command.host_wdata[1]/D        5.151  4.184  0.010  -     0.200   -       -        none / root>command       cell delay
u_rx_fifo.words[10][1]/Q   u_command.mem_wdata[1]/D         5.154  4.182  0.010  -     0.200   -       -        none / root>command       cell delay
u_rx_fifo.words[9][25]/Q   u_command.response_header[25]/D  5.187  4.132  0.026  -     0.198   -       -        none / root>command       cell delay
u_rx_fifo.words[12][8]/Q   u_command.host_wdata[8]/D        5.208  4.140  0.016  -     0.198   -       -        none / root>command       cell delay
u_rx_fifo.words[12][8]/Q   u_command.reg_wdata[8]/D         5.208  4.136  0.016  -     0.198   -       -        none / root>command       cell delay
u_rx_fifo.words[9][27]/Q   u_command.reg_wdata[27]/D        5.218  4.086  0.032  -     0.196   -       -        none / root>command       cell delay
u_rx_fifo.words[7][26]/Q   u_command.reg_wdata[26]/D        5.222  4.111  0.023  -     0.197   -       -        none / root>command       cell delay
=========================  ===============================  =====  =====  =====  ====  ======  ======  =======  ========================  ==========

Hold at ff_n40C_1v95
--------------------

Function and shift give the same 10 worst paths. All of them are scan links
inside a lane, from one register to the next one's SCD, and in each the
capture clock comes 0.28 to 0.34 ns after the launch clock within the lane's
tree. That skew dominates, and the 0.22 to 0.24 ns of clock-to-output
covers it with 0.08 to 0.10 ns to spare.

===================  ===========  =========  ==========  =============
class                in worst 10  endpoints  worst (ns)  dominant part
===================  ===========  =========  ==========  =============
multiply-accumulate  0            1          0.190       clock skew
divider              0            14         0.145       clock skew
host read            0            462        0.157       clock skew
scan                 10           2001       0.084       clock skew
other                0            2158       0.114       clock skew
===================  ===========  =========  ==========  =============

=========================================  ==============================================  =====  =====  =====  =====  ======  ======  =======  ===========================  ==========
start                                      end                                             slack  cell   wire   skew   derate  launch  capture  gates (launch / capture)     dominant
=========================================  ==============================================  =====  =====  =====  =====  ======  ======  =======  ===========================  ==========
u_lane[0].u_core.back_im[10][9]/Q          u_lane[0].u_core.back_im[1][9]/SCD              0.084  0.238  0.000  0.343  0.077   2.237   2.579    root>lane[0] / root>lane[0]  clock skew
u_lane[0].u_core.back_im[6][8]/Q           u_lane[0].u_core.back_im[5][8]/SCD              0.089  0.222  0.000  0.319  0.079   2.270   2.589    root>lane[0] / root>lane[0]  clock skew
u_lane[0].u_core.back_im[6][9]/Q           u_lane[0].u_core.back_im[5][9]/SCD              0.092  0.244  0.000  0.343  0.078   2.237   2.580    root>lane[0] / root>lane[0]  clock skew
u_lane[0].u_core.divisor_normal[13]/Q      u_lane[0].u_core.u_divider.divisor_held[5]/SCD  0.093  0.233  0.001  0.310  0.100   2.263   2.573    root>lane[0] / root>lane[0]  clock skew
u_lane[1].u_core.cache[18][39]/Q           u_lane[1].u_core.cache[18][41]/SCD              0.093  0.221  0.000  0.284  0.102   2.218   2.502    root>lane[1] / root>lane[1]  clock skew
u_lane[0].u_core.u_divider.remainder[7]/Q  u_lane[0].u_core.u_divider.remainder[9]/SCD     0.095  0.234  0.000  0.309  0.100   2.259   2.568    root>lane[0] / root>lane[0]  clock skew
u_lane[1].u_core.cache[13][43]/Q           u_lane[1].u_core.cache[19][41]/SCD              0.096  0.222  0.000  0.284  0.102   2.218   2.502    root>lane[1] / root>lane[1]  clock skew
u_lane[1].u_core.cache[16][39]/Q           u_lane[1].u_core.cache[15][41]/SCD              0.098  0.221  0.000  0.280  0.102   2.218   2.498    root>lane[1] / root>lane[1]  clock skew
u_lane[1].u_core.cache[22][41]/Q           u_lane[1].u_core.cache[0][34]/SCD               0.099  0.222  0.000  0.281  0.102   2.217   2.498    root>lane[1] / root>lane[1]  clock skew
u_lane[1].u_core.cache[12][43]/Q           u_lane[1].u_core.cache[17][41]/SCD              0.100  0.226  0.000  0.284  0.102   2.218   2.502    root>lane[1] / root>lane[1]  clock skew
=========================================  ==============================================  =====  =====  =====  =====  ======  ======  =======  ===========================  ==========

The flow's extraction against sign-off's
----------------------------------------

Every difference between the flow's figure and sign-off's comes from the
parasitics. The flow's final report times both corners in one session, with
the SRAM's run-time view and its own extraction. Given sign-off's SPEF files
instead, the same session reads sign-off's setup and hold slack to 0.2 ps,
so the corners in one session, the run-time view, the derates (the SDC's,
with the SRAM derate on both copies of its library) and the uncertainty
(0.30 ns setup, 0.05 ns hold) add nothing.

=====================================================  ===========  =========
Session                                                Setup, ss    Hold, ff
=====================================================  ===========  =========
flow's final report (its own extraction, two corners)  +0.1681 ns   +0.0964 ns
one corner, the flow's SPEF                            +0.1681 ns
two corners, sign-off's SPEF files                     +0.0510 ns   +0.0836 ns
sign-off run                                           +0.0508 ns   +0.0836 ns
=====================================================  ===========  =========

The router's extraction, with the same rules file and cut resistances, puts
less capacitance into couplings and more onto ground than OpenROAD's, which
sign-off runs. Long nets lose capacitance and short nets gain it:

=============================  ============  =============  ============  ===========
Nets (sign-off's sizes)        Total         Ground         Coupling      Resistance
=============================  ============  =============  ============  ===========
all 128,680                    1,615 to      906 to         709 to        -2.8%
                               1,695 pF      1,047 pF       648 pF
                               (+5.0%)       (+15.6%)       (-8.6%)
clock nets over 100 fF         -6.8%         -4.2%          -10.8%        -2.1%
data nets over 64 fF           -0.3%         +6.5%          -6.8%         -2.3%
data nets under 16 fF          +17.4%        +35.2%         -13.6%        -3.0%
=============================  ============  =============  ============  ===========

On the nets of sign-off's worst path the long clock trunks read 6 to 14%
less (``clknet_0_clk_core`` 267 fF against 239 fF, ``clknet_0__000898_``
176 fF against 151 fF, with 82 fF of coupling against 60 fF), and the short
data nets up to a few tenths of a femtofarad more. The launch latency of
``u_command.request_valid`` read 6.667 ns in the flow against 6.912 ns, the
root gate's clock pin 1.009 ns against 1.059 ns.

We split the gap by timing the flow's SPEF with parts of it set to
sign-off's, net by net. The timer counts every coupling as ground
capacitance in both, so only the amounts differ.

==========================================================  =============  =====================
Parasitics timed                                            Worst setup    Sign-off's worst path
==========================================================  =============  =====================
the flow's                                                  +0.168 ns      +0.291 ns
the flow's, coupling per net scaled to sign-off's           +0.048 ns      +0.062 ns
the flow's, coupling and ground per net scaled to sign-off  +0.060 ns      +0.060 ns
sign-off's                                                  +0.051 ns      +0.051 ns
the flow's data nets with sign-off's clock nets             +0.102 ns      +0.102 ns
sign-off's data nets with the flow's clock nets             +0.136 ns      +0.241 ns
==========================================================  =============  =====================

Of the 0.117 ns, the missing coupling capacitance accounts for 0.120 ns,
the extra ground capacitance gives 0.012 ns back, and the rest (0.009 ns)
comes from resistance and from how the capacitance is spread along each
net. On sign-off's worst path the gap is 0.240 ns, of which the clock nets
give 0.190 ns (launch 0.245 ns earlier, capture 0.050 ns earlier,
reconvergence credit 0.005 ns smaller) and the data nets 0.051 ns. The
flow's worst path is another one, the reset synchronizer into the same gate
enable, whose launch runs down a chain of short clock nets where the flow
reads more capacitance, so its own gap is only 0.043 ns.

The error therefore follows the clock tree and is not a constant offset.
Per class, the flow's worst setup against sign-off's in func, in ns:

===================  =============  =========  ==========
Class                Sign-off SPEF  Flow SPEF  Flow minus
===================  =============  =========  ==========
clock gate enable    0.051          0.168      +0.117
multiply-accumulate  0.361          0.344      -0.017
SRAM read            0.516          0.424      -0.092
host read            0.576          0.397      -0.179
other                0.581          0.469      -0.112
divider              1.108          0.938      -0.170
crossing bound       2.363          2.166      -0.197
===================  =============  =========  ==========

Over the 946 endpoints with less than 1 ns at sign-off the flow reads from
0.199 ns less to 0.117 ns more (median 0.098 ns less). A path reads better
in the flow where its launch clock passes more long trunks than its capture
clock, and the root gate's enable, with 5.85 ns between the two, is the
extreme case. At ff the flow reads hold
0.024 ns lower to 0.092 ns higher, the most on the removal checks of the
command unit's reset, which have over 0.2 ns.

ECO target and change
---------------------

On this layout sign-off's slack is the flow's less 0.117 ns at the critical
endpoint. An ``ECO_SETUP_MARGIN`` of 0.12 ns would just have predicted
sign-off's slack of zero, the present 0.15 ns predicts +0.03 ns, and
0.17 ns (where the ECO ended) gave +0.05 ns. The ECO spends that margin on
every path, though, and most data paths already read 0.1 ns worse in the
flow than at sign-off.

The stage reports (``flow/extracted_timing.tcl``) now take their parasitics
from OpenROAD's extraction of the stage's DEF (``flow/extract_spef.tcl``,
both corners at once, one thread each), with the rules and cut resistances
that sign-off uses. Its SPEF of the final layout holds exactly sign-off's
sums (1,615.36 pF, 906.24 pF ground, 709.12 pF coupling). Run on the final
database of h4 in a session of its own, the report reads sign-off's figures
and names sign-off's worst path:

.. code-block:: text

   worst slack max 0.05
   worst slack min 0.08
   Startpoint: u_command.request_valid$_DFF_PP0_
   Endpoint: u_gate_root.u_cell
                                        0.051   slack (MET)

The session took 4 min 4 s, most of it in the two extractions side by side,
where the router's two extractions had taken 30 s in the final stage of h4.
The three reports of a flow run will take about 10 minutes more.
The ECO's repair rounds and the hand-off views still extract with the
router's own engine, so the ECO margin still has to cover the difference.
We suggest 0.17 ns, which leaves the root gate's enable about 0.05 ns at
sign-off, and judging each ECO by its new report.

Not checked
-----------

The extraction change was shown on the final database of h4 only. No flow
run (``make final``) has been made with it, and the run time above is from
that one session. The classes are found by instance names, so a path whose
registers are named otherwise falls into ``other``. The hand-off SPEF
(``flow/handoff.tcl``) still comes from the router's extraction and differs
from sign-off's in the same way.
