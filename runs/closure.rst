Closure of the routed layout
============================

The sign-off timing checks on the layout of 6cf027b (``runs/read_registers.rst``)
left four kinds of miss: setup -0.49 ns at ss, 84 slew pins at ss, 96 clock
pins over 150 ps at tt, and, in the whole run before it, 35 antenna nets.
The reports gave one cause for each:

* The worst path (``u_update.ii_high[15]`` to ``prod_re[35]``) ran through a
  net of 250 um between its pins that carried 402 fF, so about 2 mm of wire:
  the routes went round. The placement picture showed the lanes' logic packed
  at the spine end of its channels, in the 60 um gaps beside the lane banks
  and in the middle channel, with the east ends of the lane channels empty.
* Every leaf net with a clock pin over the limit held an SRAM clock pin; the
  flow had hung each macro pin on a register leaf whose buffer stood up to
  1.2 mm away.
* At global route the limit repair ran before setup repair, whose rebuffering
  left 149 pins over their limits there.
* The sign-off's layout export reads the flow platform's cell LEF, in which
  the antenna diode has no gate area; the kit's LEF that the flow read gives
  it one, so the flow's antenna check passed nets that sign-off failed.

Runs
----

All runs are on the netlist of 6cf027b (80,724 cells), on four threads. Flow
slack is the flow's own extraction at the end of the stage named; the sign-off
columns come from ``signoff run --only slack,electrical,clocks,antenna``
(e5: slack and electrical only) on the run's final DEF.

====  ==================================================  ===========  ==========  =========  ==========  ===========
Run   Change against the run before                       Flow slack   Sign-off    Hold (ff)  Slew pins   Clock pins
                                                          routed, ECO  setup (ss)             at ss       over at tt
====  ==================================================  ===========  ==========  =========  ==========  ===========
e1    platform LEF; one buffer beside each macro clock    -0.30,       not run
      pin, fed from the leaf's feed net; limit repair     +0.57
      after setup repair at global route; ECO stage by
      the router's routed-timing repair
e2    e1 with the routability mode alone                  same as e1   not run
e3    e1 with density 0.40 and the routability mode       +0.55,       +0.055 ns   +0.079 ns  26          0
                                                          +0.10
e4    e3 with the mode pins' case lifted for the limit    -0.29,       -0.212 ns   +0.063 ns  20          0
      repairs at global route and for the whole ECO       +0.03
e5    e4's routed layout, ECO with the case held          +0.32        +0.072 ns   +0.066 ns  13          not run
e6    e5 with a pair of buffers for each macro pin, the   +0.43,       -0.046 ns   +0.098 ns  1           0
      first beside the feed net's driver                  +0.07
e7    e6's routed layout, ECO setup margin 0.15 ns        +0.19        +0.061 ns   +0.098 ns  1           0
====  ==================================================  ===========  ==========  =========  ==========  ===========

Antenna passed at sign-off in every run checked (e3, e4, e6, e7), and no run
left a router violation or a global-route overflow above 5 tracks.

What each run showed
--------------------

* e1 and e2 gave the same layout: the routability mode alone changed nothing
  at a density of 0.45. At 0.40 with it (e3) the lanes' logic spread to the
  east ends of their channels and the same netlist routed at +0.55 ns.
* e3: the remaining slew pins were the scan enable's tree (0.90 ns at SCE
  pins), whose nets the limit repair took as constant under the function
  mode's case analysis, and the feed nets that carried the wires out to the
  macro buffers (0.75 ns at leaf buffer inputs).
* e4: with the case lifted for the whole ECO, test-mode paths read -9.5 ns
  at the core period and the ECO rounds stopped short of their target; the
  case is lifted at global route only.
* e5 and e6: with the wire to each macro on a buffer of its own beside the
  feed net's driver, the slew misses on the clock feed nets went (13 to 0).
  The ECO spent 0.36 ns of setup on limit repair in its first round and then
  stopped at its 0.05 ns target, which sign-off read 0.11 ns lower.
* e7: at a target of 0.15 ns the ECO kept +0.19 ns, and sign-off met setup.
  One slew pin stayed (``rebuffer106337/A``, 0.79 ns against 0.75 ns at ss),
  on a net of 566 um that the ECO, at a 10% slew margin, held under 0.675 ns
  by its own extraction. Two tries on the main build did not mend it: a
  slew margin of 25% changed nothing, because the repair acts only on pins
  over a limit, and a design-wide limit of 0.6 ns in the ECO session made
  both rounds fail their own checks and be undone, which left the routed
  layout with 45 pins over. The whole sign-off run is on e7's settings, and
  the pin is listed.

The main build (``make synth layout final`` at commit de89630, and again at
77ad14f) reproduced e7's final DEF byte for byte.

Cut resistances, npc.2 and the last slew pin
--------------------------------------------

The whole sign-off run of 77ad14f left two misses: ``rebuffer106337/A`` at
0.79 ns of slew against 0.75 ns, and five npc.2 markers. A session that read
the final layout and extracted it as the flow does gave that pin 0.66 ns,
and 0.71 ns once the kit's cut resistances (9.3 ohm a contact, 4.5, 3.41,
3.41 and 0.38 ohm on via to via4) were set on the database, as sign-off's
extraction sets them. The flow platform's technology LEF, which the database
holds since closure run e1, has none, so every via had counted as a short.
The markers were all an ``and2_0`` beside an ``o21ai``. A scan of the kit's
layouts (``scripts/npc_abutment.py``: every cell pair abutted in one row,
either mirrored) finds 140 pairs that break npc.2, each holding ``and2_0``
or ``conb_1``, and ``and2_0`` has 65 partners. Synthesis gives two
``and2_0``; repair had added the other 113.

All runs are on the netlist of 6cf027b, on four threads. Flow slack is the
flow's own extraction with the cut resistances.

====  ====================================================  ==========  ===========  =========  =========
Run   Change                                                Flow slack  Sign-off     Hold (ff)  Slew pins
                                                            routed,     setup (ss)              over
                                                            final
====  ====================================================  ==========  ===========  =========  =========
f1    ``and2_0`` dont-use and padded in every stage, cut    -0.19,      not run      +0.10      159 (flow)
      resistances in every stage from the tree on           +0.18
f2    f1's placement, cut resistances only where routed     -0.30       not run
      wires are extracted
f3    the main build's routed layout, ECO with cut          +0.39       not run
      resistances                                           (stopped)
f4    f3 with ``and2_0`` turned into ``and2_1`` at the      +0.39,      not run      +0.12      10 (ECO)
      ECO and rerouted                                      +0.39
f5    f4 with long nets over 0.64 ns moved to met3 and      +0.39,      +0.388 ns    +0.101 ns  0
      met4 after the repair rounds                          +0.42
====  ====================================================  ==========  ===========  =========  =========

* f1 and f2: the padding and the dont-use changed the placement (+0.33 ns
  placed against +0.46 ns), and global route then left an overflow of 4,349
  to 4,414 against 1,007 on the main build. After f1's ECO, 159 pins were
  over the slew limit, up to 3.06 ns, on nets of about 3 mm whose pins lie
  400 um apart in the middle channel. The placement was therefore kept as it
  was, and the cell is dealt with at the ECO.
* f3: the ECO's limit rounds on the main build's routed layout, now read
  with the cut resistances, each cost 0.8 ns of setup (-0.47 ns) and were
  undone, leaving 10 pins over the limit. The stage then stopped in
  ``check_placement`` at the padding of the placed ``and2_0``, a setting
  that f4 dropped.
* f4: the swap of 115 cells and the reroute of their 333 nets left no router
  violation and changed no slack. The limit rounds were undone as in f3;
  further repair rounds with turns of their own for the limits changed
  nothing (f5 with them and a copy without them gave the same database).
* f5: the 22 nets of 200 um or more over 0.64 ns at ss (19 of them 2.0 to
  2.8 mm long, the worst at 2.13 ns) went to met3 and met4 and were routed
  again. The flow then read no pin over a limit,
  and sign-off's slack, electrical, clocks and antenna checks passed on the
  final DEF (setup +0.388 ns, hold +0.101 ns). The main build at 4509b96
  reproduced f5's final DEF byte for byte, and its routed database matched
  the one of 77ad14f.
