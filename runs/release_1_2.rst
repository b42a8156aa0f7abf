Release run of 1.2
==================

Release 1.2 repairs the core reset so that ``rx`` takes no word while the
core is in reset (design review row E10). The release run (rel_1_2) was
``make signoff`` alone in a clone at commit 02ec204. Its build folder had
begun empty with the flow of 364ef7f, whose synthesis and placement inputs
are the same, so make reused those stages by content and rebuilt the clock
tree, routing, the ECO stage and the GDS. Two earlier starts of ``make
signoff`` in the same clone were stopped once the ECO stage changed (the
three equivalence steps of the own checks ran in the second of them, on the
same synthesized netlist). The layout came out bit for bit as the one that
the closure runs below had checked (sha256 of final.def 4fd31383, of final.v
a944866d). The sign-off command then ran at its release bars (``signoff run
signoff/beamformer.toml -j 4 --release``) beside the project's own checks.
While it ran, the clone was brought to 9d7face, which changes only the
sign-off record (setup and hold of this layout) and the clock idle monitor,
and the own checks were run again in full on the same build (see Own
checks).

The run took 2 hours 8 minutes, from 03:03 to 05:11 on 2026-12-26, of which
the clock tree to the GDS took 12 minutes. The sign-off command ended **SIGNOFF FAIL** with 28
checks passed, mutants and record failed and four not applicable, so release
1.2 is not signed off.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  antenna      1 of 1 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 395 s
   PASS  crossings    11 of 11 items passed, 576 s
   PASS  placement    4 of 4 items passed, 582 s
   PASS  lvs          10 of 10 items passed, 2093 s
   PASS  power        4 of 4 items passed, 2801 s
   PASS  rtl          7 of 7 items passed, 2905 s
   PASS  drc          3 of 3 items passed, 3312 s
   PASS  grid         7 of 7 items passed, 3734 s
   PASS  parasitics   3 of 3 items passed, 4323 s
   PASS  electrical   28 of 28 items passed, 4323 s
   PASS  slack        66 of 66 items passed, 4331 s
   PASS  corners      15 of 15 items passed, 4331 s
   PASS  macros       7 of 7 items passed, 4501 s
   PASS  ir           2 of 2 items passed, 4564 s
   PASS  exceptions   3 of 3 items passed, 5215 s
   PASS  constrained  26 of 26 items passed, 5215 s
   PASS  clocks       24 of 24 items passed, 5216 s
   PASS  sdc          30 of 30 items passed, 5216 s
   PASS  gatesim      24 of 24 items passed, 6421 s
   PASS  routing      6 of 6 items passed, 6424 s
   FAIL  mutants      1 of 2 items passed, 7022 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); see mutants/mutants.csv
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_power_mw: 75.848, recorded as 72.25 (within 1.45)
   SIGNOFF FAIL beamformer (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults

gatesim passed all 48 runs on the final netlist and all 48 on the
synthesized one. The mutants check drew the same 30 mutants over all modules
as in 1.1 and caught the same 24 (bar 26), with survivors 3, 6, 7, 10, 16
and 17, and 16 of 20 in control logic (bar 14). signoff 1.6d still cuts the
proof that would set 7, 10 and 16 aside at 20 s of CPU (its command line in
mutants/proofs), so the row ``beamformer:mutants:all`` in signoff/pending
keeps its 'tool:' reason, and the project's clock idle monitor stops the
three on their own faults. The repair's new branch (the test-mode side of
the core's reset request, ``rtl/beamformer.v`` line 51) is the one more
branch that the locked bench leaves uncovered: 616 of 622 branches.

The record check failed on ``cell_power_mw`` alone. Before the run the
record was renewed from sign-off runs on this layout with ``--record`` (size,
placement, power, slack, constraints, routing and clocks on layout
lay_e10b, then slack on the release layout), but ``cell_power_mw`` is
computed by the goals check, which none of those ran, so it kept 1.1's
72.25 mW. The other 17 figures lay within 2%. After the run
``signoff run --only power,goals --record`` on the same build renewed it and
``power_mw`` (runs/signoff.csv). That partial run's goals check failed for
want of the figures of the checks that it left out (the bench's hop figures
and the areas), which is why it wrote only the two power figures.

Repair
------

The pin ``rst_core_n`` used to reset the core at once through its reset
synchronizer, while the audio side learnt of it two or three ``clk_audio``
edges later through the synchronizer of the core's own reset. ``rx_ready``
stayed high until then, and ``rx`` took a word at each of those edges with
the core's own and link resets already asserted. Now the audio link
synchronizer samples the pin itself, and the core's reset request is the pin
ORed with the audio link reset, so the core's own and link resets assert
just after the edge at which the audio link reset clears ``rx_ready``. With
both pins low, or in the test modes, the pin resets the core at once as
before. ``rx_ready`` still falls only on a ``clk_audio`` edge, so the host
and the port count the same words.

``tests/reset/rx_core_reset.sv`` (``make rx-reset``) cuts a 200-word write
to the spectra space after 20 words at twelve phases of the fall, and holds
every word taken to the core's reset nets. On the wiring before the repair
it fails with 24 words taken in core reset, two a phase (``make
rx-reset-bad``), while every check at the pins still passes. On the repair
it passes at ``LANES`` = 2 and 4. The locked bench passes all twelve runs
on the RTL and in gatesim, unchanged, since it checks ``rx_ready`` only from
the fourth edge after the fall.

Layout closure
--------------

The change moved synthesis: the top now maps to 76,698 cells (81,863 in
1.1) for about the same area, and the layout that follows differs from
1.1's throughout.

=====================  ============================================  ==========================================
Layout (commit)        Sign-off on it                                Change for the next
=====================  ============================================  ==========================================
first (0083c80)        flow only: recovery -5.10 ns from the audio   bound the path as a crossing, no removal
                       link synchronizer into the core's reset       check (row G1)
                       synchronizers, with hold cells on it
second (364ef7f)       setup -0.1845 ns at ss (root gate enable),    crossing entry without the core's own
                       clock slew 150.72 ps at tt (6 pins), one      reset; ECO stage changes below
                       stale crossing name
one level up (trial)   setup +0.0138 ns, but clock slew 295.87 ps    own buffers two levels up instead
                       on the 18 moved registers
release (02ec204)      setup +0.121 ns, hold +0.074 ns, clock        none
                       slew 148.9 ps, clocks 24 of 24
=====================  ============================================  ==========================================

The root gate's enable is launched by lane and command registers at the
bottom of the gated tree and captured at the gate beside the pin, so it
loses the whole latency below the root. On the second layout the ECO stage's
repair reached +0.04 ns of its own slack there, and sign-off read 0.22 ns
less. The ECO stage now gives each register under 0.30 ns of slack into the
enable a ``clkbuf_16`` fed from the net two levels above its leaf (20
registers on 6 buffers here), and puts a ``clkbuf_8`` before the registers
of a gate copy whose slew at ss is over 0.252 ns (three gate nets). Moving
the registers one level up their tree had met setup too, but the nets above
the leaves carry 0.3 to 0.47 ns of slew at ss, which put their clock pins
at 295.9 ps at tt.

The clock tree is otherwise the flow's. Its latency is 8.01 ns at ss and
its skew 1.48 ns (1.1: 6.63 and 0.94), with port skew 0.43 ns against the
0.5 ns limit. These figures were the same on the second layout, before the
ECO stage's changes, so they follow from the new synthesis and the tree
builder, not from the ECO.

Own checks
----------

The own checks that ``make signoff`` runs beside the sign-off command
stopped at ``make clock-idle``: the monitor took the ``rst_core_n`` pin as
the core reset and found every SRAM port clock low on the first
``clk_core`` edges after the fall, which with the repair are no longer in
the core reset (28 faults, row G4). Everything before it had passed: the
hand-off views and their Liberty comparison, the floorplan and interface
checks, the three equivalence steps, the scan shift, the four-state run, the
kit separation, the port comparison, the bench on the RTL and the SRAM
wrapper's unit bench. The monitor now reads the core's own reset (commit
9d7face), and ``make signoff-own`` ran again in full on the same build,
beside the sign-off command. It passed, with each bad input rejected:

* scan shift through 16 chains (19,550 flops), all 28 macro selects held;
* four-state run, 0 unknowns; kits apart in all three netlists;
* port comparison against both IHP references, 528 words identical;
* equivalence RTL to mapped, mapped to banked (both EQUIVALENT) and banked to
  final (EQUIVALENT, scan held);
* bench on the RTL, 12 of 12, with the lane index check;
* clock idle monitor, 14 of 14 macros, 0 faults, every bad copy stopped on
  its own fault; core reset bench, pass at both ``LANES``, bad copy stopped;
* in-use and idle power: 50.50 mW and 44.28 mW (estimates).

``make power-report``, which ``make signoff`` runs last, was skipped because
the first pass of the own checks had failed, and was run by hand on the same
build afterwards.

Power
-----

Sign-off's power check at ss_100C_1v60 in mode ``func`` over the whole
``+test=workload`` run, read by ``make power-report``. The SRAM figures rest
on their typical-only view and the 3 mW counted for each, and are estimates.

======================================  ========  ========
Class at the workload (mW)              1.1       1.2
======================================  ========  ========
SRAM macros, Liberty (estimate)         9.66      9.66
SRAM count, 3 mW each (estimate)        42.00     42.00
registers                               15.35     15.44
clock gates                             6.05      5.95
clock buffers                           29.12     30.90
other logic                             21.73     23.55
total, ``power_mw``                     123.91    127.51
standard cells, ``cell_power_mw``       72.25     75.85
energy per hop (nJ)                     4,991     5,136
in use / idle (``make power-inuse``,    49.90 /   50.50 /
``make power-idle``)                    43.91     44.28
======================================  ========  ========

Both goals hold: ``power_mw`` 127.5 mW against at most 186 mW and
``cell_power_mw`` 75.8 mW against at most 98 mW. The clock buffers draw
1.8 mW more, on a tree of 8.01 ns latency against 6.63 ns, and the other
logic 1.8 mW more, on the new synthesis.
