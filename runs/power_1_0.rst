Power of release 1.0
====================

The 1.0 layout (commit 434ddcc, the build of run rel) draws 232.9 mW at the
workload, 58.9 mW at the real hop rate of one hop per 50,000 core cycles, and
44.4 mW between hops. Each figure holds 42 mW for the 3 mW that sign-off
counts for every SRAM. Without the SRAMs (``power_mw - macro_power_mw``)
the cells draw 122.2, 11.3 and 2.1 mW. All figures are at ss_100C_1v60 in
mode ``func``. Every figure that includes the SRAMs rests on their
typical-only Liberty view and the flat 3 mW count, so it is an estimate.

What was run
------------

The workload figures come from the power check of run rel, the release run
of 434ddcc (``signoff run signoff/beamformer.toml --release``), over the
whole ``+test=workload`` run. ``make power-report`` read its output again.

The in-use and idle figures come from two more runs of the power check
alone on the same layout. They ran in a clean clone of 434ddcc whose build
folder is run rel's, with ``signoff/beamformer_inuse.toml`` and
``signoff/beamformer_idle.toml`` copied in. Both use ``+test=real_rate``,
which is the workload's coefficient load followed by its first three hops,
started 50,000 core cycles apart. Each one counts a window of that run.

.. code-block:: text

   signoff run signoff/beamformer_inuse.toml --only power -j 4 --out .../power_inuse   (run rel_inuse)
   signoff run signoff/beamformer_idle.toml --only power -j 4 --out .../power_idle     (run rel_idle)

=========  =======================  =========  ============  =========================
Run        Window                   Wall time  Power check   Peak memory, one process
=========  =======================  =========  ============  =========================
rel_inuse  355,000 to 855,000 ns    836 s      PASS, 832 s   2.4 GB
rel_idle   660,000 to 1,060,000 ns  867 s      PASS, 864 s   2.4 GB
=========  =======================  =========  ============  =========================

Each run simulated the netlist again (36 s of the simulator for 1.15 ms),
and 100% of the 475,237 pins were annotated. ``make power-report`` then read
both outputs.

Windows
~~~~~~~

The window times come from ``make power-window``. It runs ``+test=real_rate``
on the RTL in the simulator, with a monitor that prints every hop packet at
the ports and every change of the root clock enable. The same run with bench
seeds 2, 3 and 7 moved the hops by less than 1 us.

=========================================  ============
Event (RTL, seed 1)                        Time
=========================================  ============
hop 0 input starts                         87.1 us
root gate closes after hop 0               124.5 us
hop 1 input starts, root gate opens        587.1 us
root gate closes, hop 1 output ends        624.5 us, 624.9 us
hop 2 input starts, root gate opens        1,087.1 us
=========================================  ============

The in-use window is one period of exactly 500,000 ns. It runs from idle
time before hop 1 to the same point before hop 2, so it holds one whole
hop, and both ends are over 230 us from any event. The idle window keeps
35 us after hop 1's output and 27 us before hop 2's input. Sign-off's own
run of the netlist draws other reset phases. In run rel_idle, however, every
clock buffer, register and SRAM below the root gate shows no internal or
switching power, only leakage. So the gate also stayed closed throughout
sign-off's window.

By class
--------

The table gives the workload run's components, and the totals of the other
two runs.

===================================  =======  ========  =========  =======  ========  ======  ======
Class (mW)                           Cells    Internal  Switching  Leakage  Workload  In use  Idle
===================================  =======  ========  =========  =======  ========  ======  ======
SRAM macros, Liberty (estimate)      14       68.41     0.03       0.25     68.69     5.56    0.25
SRAM count, 3 mW each (estimate)     14                                     42.00     42.00   42.00
registers                            19,527   56.42     1.29       0.36     58.07     5.25    0.77
clock gates                          5        0.02      0.02       0.00     0.04      0.00    0.00
clock buffers                        2,467    15.67     23.38      0.03     39.08     3.78    0.76
other logic                          116,041  6.69      17.85      0.52     25.07     2.25    0.60
fill and tap cells                   485,073  0.00      0.00       0.00     0.00      0.00    0.00
total, ``power_mw``                  623,127  147.21    42.57      1.16     232.94    58.85   44.38
===================================  =======  ========  =========  =======  ========  ======  ======

Registers include the five scan lockup latches. The clock buffers are the
cells that the power check lists on clock nets, other than gates and
registers. In all three runs the classes add up to ``power_mw`` within
0.001 mW.

By unit
-------

A unit is the top-level instance that a cell's name begins with. The clock
tree holds every clock buffer and clock gate. Cells that synthesis or the
layout left without a hierarchical name are shared out among the units that
their outputs reach, so the cell counts are shares. The totals include the
SRAM count, which is 12 mW for each lane (four macros) and 18 mW for the
shared memories (``u_hist0``, ``u_hist1``, ``u_coef``, ``u_spec``,
``u_fbw`` and ``u_ola``). Grouped rows are sums of the report's rows, which are
rounded to 0.01 mW.

==================================================  ======  ========  ======  ======
Unit (mW)                                           Cells   Workload  In use  Idle
==================================================  ======  ========  ======  ======
``u_lane[0]``                                       42,268  50.95     15.26   12.32
``u_lane[1]``                                       42,114  51.43     15.27   12.32
``u_fb``                                            39,050  34.06     2.92    0.27
``u_dispatch``                                      2,058   2.58      0.21    0.02
``u_command``                                       2,928   0.33      0.04    0.02
``u_hop``                                           335     0.31      0.03    0.00
``u_packet``                                        1,031   0.04      0.04    0.04
``u_rx_fifo``                                       975     0.34      0.41    0.41
``u_tx_fifo``                                       889     0.48      0.05    0.02
``u_regs``                                          1,041   0.65      0.06    0.01
shared memories, one macro each (six units)         1,373   51.55     20.63   18.12
reset, link and event synchronizers (8 instances)   67      0.08      0.08    0.08
top level (the top module's own registers)          1,359   1.02      0.09    0.01
clock tree                                          2,565   39.12     3.78    0.76
==================================================  ======  ========  ======  ======

Energy per hop
--------------

At the workload the energy is 9,383 nJ per hop. That is the run's
``workload_energy_nj`` of 225,197 nJ over 966.8 us, divided by 24 hops. The
hops were counted in ``tests/cases/workload`` the way the testbench counts
them, as hop packets of kind 1 with 64 samples. The run also holds the
resets, the coefficient load and the register reads, so this is the run's
energy per hop and not that of a hop alone. The SRAM count is 1,692 nJ of
it (estimate).

At the real rate one hop period takes 29,425 nJ (run rel_inuse), of which
the SRAM count is 21,000 nJ. The idle power over the same 500 us would be
22,191 nJ (run rel_idle), so a hop costs about 7,230 nJ above idle.

What draws power between hops
-----------------------------

With the root gate closed, run rel_idle gives 44.38 mW:

* The SRAM count is 42.00 mW (estimate). It is a flat figure for each
  macro and does not follow activity.
* Leakage is 1.14 mW: other logic 0.53, registers 0.33, SRAMs 0.25
  (estimate) and the clock tree 0.03.
* The ``clk_core`` tree above the gates runs on every core edge. Its 30
  buffers draw 0.51 mW and the root gate 0.002 mW. The 40 registers beside
  them draw 0.14 mW. They are the rx FIFO's read pointer and its write-pointer
  synchronizer, the event and link synchronizers, the core reset synchronizer
  and one scan lockup latch.
* The ``clk_audio`` domain draws 0.53 mW. Of this, 0.26 mW is the rx FIFO's
  512 word registers, which are clocked on every audio edge although no word
  arrives. The 67 audio clock buffers take 0.22 mW.
* The SRAM clocks draw nothing. All 14 macros are clocked below the root
  gate, and their clock edges cost 68.41 mW at the workload and 5.31 mW in
  use (estimates).
* Everything below the root gate draws 0.60 mW in all. That is leakage
  alone, with the SRAMs' 0.25 mW included.

=====================================  ========  =======  ============  ==========  =====
Branch in run rel_idle                 Tree mW   Regs     Registers mW  SRAM mW     Total
=====================================  ========  =======  ============  ==========  =====
``clk_core`` above the gates           0.51      40       0.14          0.00        0.65
``clk_audio``                          0.22      623      0.31          0.00        0.53
below ``u_gate_root`` (five branches)  0.03      18,864   0.32          0.25        0.60
=====================================  ========  =======  ============  ==========  =====

What was not checked
--------------------

* The windows were placed from the RTL run in the simulator, and not from
  sign-off's run of the netlist. The zero dynamic power below the root gate
  in run rel_idle covers the idle window. The in-use window keeps over
  230 us from any event.
* ``make power-inuse`` and ``make power-idle`` run these configurations on
  the project's current build. Here the same commands were run by hand in
  the clone of 434ddcc, because this branch has no layout of its own.
* IR drop was not computed again at the in-use or idle power.
* Glitch power is left out, because sign-off takes its activity from a
  simulation without cell delays.
