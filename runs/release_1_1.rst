Release run of 1.1
==================

``make signoff`` in a clean clone of commit 5c27c0f with an empty build
folder, run alone (run rel_1_1b), from 12:18 to 15:52 on 2026-12-25
(3 hours 34 minutes). Its design is that of bfa577a, and the later commits
change the scan shift check, the CI, the pending list and documents. The
run rebuilt synthesis with the clock banks, the layout and the final GDS
(``make synth layout final``, 16 minutes), bit for bit as layout p10 and the
first release run (sha256 of final.def 3a47e70c, of final.v b6d1be38). The
sign-off command then ran at its release bars (``signoff run
signoff/beamformer.toml -j 4 --release``) beside the project's own checks.

The sign-off command ended **SIGNOFF FAIL** with 29 checks passed, mutants
failed and four not applicable, so release 1.1 is not signed off. Every
figure that the record holds equalled runs/signoff.csv (record 18 of 18).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 141 s
   PASS  bench        16 of 16 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  antenna      1 of 1 items passed, 635 s
   PASS  equiv        6 of 6 items passed, 747 s
   PASS  grid         7 of 7 items passed, 1634 s
   PASS  placement    4 of 4 items passed, 1855 s
   PASS  crossings    11 of 11 items passed, 2675 s
   PASS  lvs          10 of 10 items passed, 3445 s
   PASS  rtl          7 of 7 items passed, 3793 s
   PASS  drc          3 of 3 items passed, 6161 s
   PASS  power        4 of 4 items passed, 6368 s
   PASS  macros       7 of 7 items passed, 6661 s
   PASS  ir           2 of 2 items passed, 6983 s
   PASS  electrical   28 of 28 items passed, 7340 s
   PASS  parasitics   3 of 3 items passed, 7343 s
   PASS  slack        66 of 66 items passed, 7353 s
   PASS  corners      15 of 15 items passed, 7360 s
   PASS  exceptions   3 of 3 items passed, 9214 s
   PASS  constrained  26 of 26 items passed, 9216 s
   PASS  clocks       24 of 24 items passed, 9216 s
   PASS  sdc          30 of 30 items passed, 9217 s
   PASS  routing      6 of 6 items passed, 10043 s
   PASS  gatesim      24 of 24 items passed, 11290 s
   FAIL  mutants      1 of 2 items passed, 11875 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL beamformer (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

gatesim passed all 48 runs on the final netlist and all 48 on the
synthesized one (the longest, ``+test=queued`` on the final netlist, takes
over an hour a run beside the other checks). The mutants check caught 24 of
the 30 mutants drawn over all modules (bar 26) and 16 of 20 in control
logic (bar 14). The draw is the one that the last landing's CI met. Its six
survivors over all modules are 3, 6, 7, 10, 16 and 17. Survivors 10 and 16
came with the SRAM port gates and, like 7, only let a gated clock run in
cycles with no access, which changes no output. The check would replace such
a mutant once its proof decides, but the proof gets 20 s of CPU, whatever
the configuration's patience, and ends without a verdict on this block.
The project's clock idle monitor (``make clock-idle-bad``, after this run)
stops 7, 10 and 16, and the control draw's 97, on their own faults.
Survivors 3, 6 and 17 were survivors in 1.0 too, where 26 of 30 were caught
(Top-level testbench, section Surviving mutants). The row
``beamformer:mutants:all`` in signoff/pending carries the miss, and a
release run fails on it whatever the row says.

The project's own checks (``make signoff-own``) passed in the same run: the
hand-off views and their Liberty comparison, the floorplan and interface
checks, the three equivalence steps, the scan shift through 16 chains with
every macro select held and each copy of a bank gate counted with its gate,
the four-state run, the kit separation on both IHP references, the port
comparison against both references (528 words identical), the bench on the
RTL with the lane index check, the SRAM wrapper's unit bench, and the
in-use and idle power runs (49.90 mW and 43.91 mW, estimates), with each
bad input rejected. ``make power-report``, which ``make signoff`` runs last,
was skipped once the sign-off command failed, and was run by hand on the
same build afterwards, with the figures below.

First release run
-----------------

``make signoff`` in a clean clone of commit bfa577a with an empty build
folder, run alone (run rel_1_1), from 07:49 on 2026-12-25. It built
synthesis with the clock banks, the layout and the final GDS (``make synth
layout final``, 24 minutes), then ran the sign-off command at its release
bars (``signoff run signoff/beamformer.toml -j 4 --release``) beside the
project's own checks. At 11:15, 3 hours 26 minutes in, the sign-off
command had passed 26 checks and failed none, with gatesim on the final
netlist (47 of 48 runs), mutants, goals and record still to come. The run
was then left unfinished. Its layout is that of rel_1_1b above.

A first run of the same commit (rel_1_1_first) stopped 24 minutes in, when
the disk filled with the scratch layouts of this work. Every sign-off check
then failed to write its files. The scratch folders were removed and the
run was started again from an empty build folder.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  bench        16 of 16 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 481 s
   PASS  antenna      1 of 1 items passed, 1216 s
   PASS  placement    4 of 4 items passed, 2082 s
   PASS  crossings    11 of 11 items passed, 2566 s
   PASS  rtl          7 of 7 items passed, 2875 s
   PASS  grid         7 of 7 items passed, 3147 s
   PASS  lvs          10 of 10 items passed, 3182 s
   PASS  power        4 of 4 items passed, 3439 s
   PASS  parasitics   3 of 3 items passed, 3860 s
   PASS  electrical   28 of 28 items passed, 3860 s
   PASS  slack        66 of 66 items passed, 3873 s
   PASS  corners      15 of 15 items passed, 3877 s
   PASS  drc          3 of 3 items passed, 5961 s
   PASS  macros       7 of 7 items passed, 6344 s
   PASS  exceptions   3 of 3 items passed, 8018 s
   PASS  constrained  26 of 26 items passed, 8019 s
   PASS  clocks       24 of 24 items passed, 8020 s
   PASS  sdc          30 of 30 items passed, 8020 s
   PASS  ir           2 of 2 items passed, 8512 s


The sign-off command ran on the layout of bfa577a. Beside it the project's
own checks ran as far as ``make scan-shift``, which failed: the chains
shifted every bit through with no unknown and no wrong value, but the trace
counted 89 to 660 steps per chain between clock branches without a lockup
latch. The scan stitch puts a lockup latch wherever a chain passes from one
gate's registers to another's, and it runs before the tree stage, which
copies each bank gate to its register groups. The check took every copy for
a branch of its own. It now takes a gate's clock and enable as the branch,
so the copies of one gate count as one (commit cc9db85), and a chain whose
lockup latch is turned into a buffer still fails it
(``tests/cases/scan_lockup_turned_buffer.sed``). The spread between the
copies is timed by sign-off's shift mode, whose hold passed. The project's
own checks (``make signoff-own``) then ran again in full in the same clone,
checked out at 929e967, on the same build (run rel_1_1_own, 48 minutes). No
file that the layout or the sign-off command reads differs between the two
commits, and make rebuilt nothing. Every own check passed: the hand-off
views and their Liberty comparison, the floorplan and interface checks, the
three equivalence steps, the scan shift through 16 chains with every macro
select held, the four-state run, the kit separation on both IHP references,
the port comparison against both references (528 words identical), the
bench on the RTL with the lane index check, the SRAM wrapper's unit bench,
the in-use and idle power runs, and each bad input rejected.

That cut was named release 1.1 at commit 929e967. Release 1.1 is now
5c27c0f, whose run rel_1_1b above ran complete on the same design.

Power
-----

All power figures are sign-off's power check at ss_100C_1v60 in mode
``func``, read by ``make power-report``. Every figure that includes the
SRAMs rests on their typical-only Liberty view and the 3 mW counted for each
of the 14, so it is an estimate. The workload is the whole ``+test=workload``
run (966.8 us, 24 hops). In use is one hop period of 50,000 core cycles of
``+test=real_rate`` (355,000 to 855,000 ns), and idle the stretch between
its first and second hop with the root gate closed (660,000 to
1,060,000 ns).

======================================  ========  ========  ======  ======  ======  ======
Class (mW)                              Workload  Workload  In use  In use  Idle    Idle
                                        1.0       1.1       1.0     1.1     1.0     1.1
======================================  ========  ========  ======  ======  ======  ======
SRAM macros, Liberty (estimate)         68.69     9.66      5.56    0.98    0.25    0.25
SRAM count, 3 mW each (estimate)        42.00     42.00     42.00   42.00   42.00   42.00
registers                               58.07     15.35     5.25    1.61    0.77    0.50
clock gates                             0.04      6.05      0.00    0.54    0.00    0.06
clock buffers                           39.08     29.12     3.78    2.84    0.76    0.60
other logic                             25.07     21.73     2.25    1.94    0.60    0.50
total, ``power_mw``                     232.94    123.91    58.85   49.90   44.38   43.91
standard cells, ``cell_power_mw``       122.25    72.25     11.29   6.92    2.13    1.66
======================================  ========  ========  ======  ======  ======  ======

The goals are held at the workload: ``power_mw`` 123.9 mW against at most
186 mW, and ``cell_power_mw`` 72.3 mW against at most 98 mW. The registers
fell to a quarter, since 17,236 of them now take a clock edge only when
their bank's enable is on, and the SRAMs' Liberty power to a seventh, since
each port's clock now runs only around the port's accesses. The clock
gates themselves draw 6.05 mW, most of it in the 2,494 copies that stand
where 1.0 had leaf buffers. The clock buffers (7,424 cells on clock nets,
against 2,467) draw less than before, because the leaf nets behind closed
gates no longer move.

=====================================  ========  ========
Unit at the workload (mW)              1.0       1.1
=====================================  ========  ========
``u_lane[0]``, with 12 mW SRAM count   50.95     24.70
``u_lane[1]``, with 12 mW SRAM count   51.43     24.92
``u_fb``                               34.06     13.35
shared memories, with 18 mW count      51.55     22.38
``u_dispatch``                         2.58      0.51
clock tree                             39.12     35.40
other units and top level              3.25      2.65
=====================================  ========  ========

The energy per hop at the workload is 4,991 nJ (1.0: 9,383 nJ), the run's
``workload_energy_nj`` of 119,791 nJ over 24 hops. At the real rate one hop
period takes 24,951 nJ (1.0: 29,425 nJ), of which the SRAM count is
21,000 nJ, and a hop costs about 3,000 nJ above idle (1.0: 7,230 nJ).

Between hops 43.91 mW remain, of which 42 mW is the SRAM count and
1.13 mW leakage. What still switches is the core clock's tree above the root
gate with its 40 free-running registers (31 buffers, 0.56 mW), which must
run to wake the core when a word arrives, and the audio clock's tree and
packet port (0.21 mW), which serve the port. The rx FIFO's 512 word
registers, clocked on every audio edge in 1.0, are now behind bank gates
and hold still (0.15 mW for the whole FIFO, its pointers included). The
free-running branch is balanced to the depth of the banks, so its 31
buffers are the price of the skew across every core clock sink.

Clock gating and the tree
-------------------------

====================================  =============================  =============================
Figure                                1.0                            1.1
====================================  =============================  =============================
registers behind a gate of their own  0                              17,236 of 19,793
bank gates (synthesis / layout)       -                              239 / 2,494 (groups of 10)
SRAM port gates                       -                              28
enable flip-flops                     17,238                         2
clock cells on clock nets             2,467                          7,424
cells, synthesized                    81,651                         81,863
cells, placed                         138,040                        127,785
cell area                             1,524,293 um2                  1,379,194 um2
utilization                           64.9%                          63.2%
wire length                           8.65 m                         8.43 m
====================================  =============================  =============================

Sign-off figures of the release run against release 1.0 (run rel), from
each run's report (``scripts/compare_runs.py``):

============================  ============  ==============
Figure (sign-off)             1.0 (rel)     1.1 (rel_1_1b)
============================  ============  ==============
setup, func, ss_100C_1v60     +0.714 ns     +0.247 ns
setup, func, tt_025C_1v80     +2.489 ns     +2.244 ns
setup, func, ff_n40C_1v95     +3.150 ns     +2.986 ns
setup, shift, ss_100C_1v60    +2.170 ns     +2.647 ns
setup, shift, tt_025C_1v80    +6.006 ns     +6.293 ns
setup, shift, ff_n40C_1v95    +7.598 ns     +7.804 ns
setup, capture, ss_100C_1v60  +2.170 ns     +2.647 ns
setup, capture, tt_025C_1v80  +6.006 ns     +6.293 ns
setup, capture, ff_n40C_1v95  +7.598 ns     +7.804 ns
hold, func, ss_100C_1v60      +0.384 ns     +0.369 ns
hold, func, tt_025C_1v80      +0.189 ns     +0.142 ns
hold, func, ff_n40C_1v95      +0.101 ns     +0.082 ns
hold, shift, ss_100C_1v60     +0.384 ns     +0.369 ns
hold, shift, tt_025C_1v80     +0.189 ns     +0.142 ns
hold, shift, ff_n40C_1v95     +0.101 ns     +0.082 ns
hold, capture, ss_100C_1v60   +0.384 ns     +0.369 ns
hold, capture, tt_025C_1v80   +0.189 ns     +0.142 ns
hold, capture, ff_n40C_1v95   +0.101 ns     +0.082 ns
clock latency                 6.221 ns      6.635 ns
clock skew                    0.702 ns      0.942 ns
port skew                     0.212 ns      0.200 ns
clock slew (tt)               106.911 ps    146.157 ps
worst slew, ss_100C_1v60      0.513 ns      0.443 ns
static IR drop, vccd1         0.89 %        0.53 %
static IR drop, vssd1         0.81 %        0.50 %
utilization                   64.9 %        63.2 %
wire length                   8,645,202 um  8,431,861 um
power (workload)              232.9 mW      123.9 mW
placed cells                  138,040       127,785
synthesized cells             81,651        81,863
DRC violations                0             0
router violations             0             0
============================  ============  ==============

The project's clock report of the release layout, summed up by the unit of
each gate (``scripts/clock_summary.py`` on ``reports/10_clocks.rpt``, ss and
ff at the flow's final stage), against 1.0:

Release 1.1:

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

Release 1.0:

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

Setup at ss fell by 0.47 ns, from +0.714 to +0.247 ns. The worst path is the
root gate's enable, launched by a lane's phase register into the gate that
is clocked 0.96 ns after the core clock pin:

.. code-block:: text

   Startpoint: u_lane[0].u_core.phase[2]$_DFFE_PP1P_
   Endpoint: u_gate_root.u_cell
     0.955 ^ u_gate_root.u_cell/GCLK (sdlclkp_4)
     3.756 ^ u_lane[0].u_gate.u_cell/GCLK (sdlclkp_4)
     7.078 ^ u_lane[0].u_core.phase[2]$_DFFE_PP1P_/CLK (sdfstp_4)
     9.581 v u_gate_root.u_cell/GATE          data arrival time
     9.829                                     data required time (10.404 pin, -0.300 uncertainty, -0.318 setup)
     0.247   slack (MET)

Every nanosecond of latency below the root gate is lost on this path, and
the banks put a gate copy at the bottom of every branch, which the builder
balances against the slowest. The lane registers are clocked up to 7.18 ns
after the pin at ss against 6.57 ns in 1.0. The power goals were met
without giving away margin: no constraint, uncertainty or limit changed.

Not done or not checked
-----------------------

* The mutants check fails at the release bars (24 of 30 over all
  modules, bar 26), so 1.1 is not signed off. The gate-enable survivors are
  stopped by the project's clock idle monitor, which the check does not
  count.
* CI: the last landing's CI run took 2,581 s and failed on the mutants
  check, against 1.0's 42 minutes. With the lanes rearranged (``ci.mk``),
  ``.ci/run`` on a clean clone of 0882311 with an empty HOME took 2,138 s
  here, alone (run ci_0882311), with mutants open. Synthesis ended at 27 s,
  placement at 153 s and the flow at 1,041 s, and sign-off's routing check,
  whose nine tiles run one after another, took the remaining 1,097 s. The
  30-minute aim stays open.
* The clock latency lies about 2.8 ns over the floor derived in the
  floorplan document, and the skew (0.94 ns) misses the 0.5 ns aim. A tree
  of our own from the floorplan was not built.
* ``and2_0`` stays in synthesis and is swapped at the ECO stage (layout p8).
* The hand-off views were rebuilt and compared by ``make handoff`` in this
  run; the integration notes were not rewritten for 1.1.
* Power, SRAM paths and IR drop rest on the typical-only SRAM model and are
  estimates. Glitch power is not counted.
