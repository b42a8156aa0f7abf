Beamformer block: design review
===============================

The beamformer was reviewed three times, each time by readers who had no part
in the design and were given only the requirements and the document under
review. Two rounds read the architecture plan (Beamformer block: architecture
plan). The first found findings A1 to A10 and the plan was fixed. The second
found cases B1 to B3, which were fixed in the specification. The third round
read the specification (Beamformer block: specification) and the interface
(Beamformer interface) and gave findings C1 to C10, which are now fixed in
both. In every round the readers worked concrete cases through the text step
by step and kept only faults that they could show.

In the third round the arithmetic was also checked where nothing was found.
The running power P stays below 2^35 while its history is consistent, the
quotient g stays below 2^15, F_e stays within 24 bits (g = 32,767 and
E = -2^23 give -8,388,352), and sh is at most 26. From the reset values with a
steady band power of 1,000 the noise estimate leaves the floor (1, 94, 157,
201, 232, 256, 295 in the first hops) and adaptation resumes at the seventh
hop. With the stated signs the update converges, because a reference model of
one canceller reaches a target gain of 0.6 - 0.3j within 300 hops.

Rows D1 to D13 were found later by runs and measurements, and rows E1 to E10
by the closure and release work that followed the first signed-off layout.
Rows F1 to F6 are the findings of a fourth review, of the power plan
(Beamformer power and clock gating) for release 1.1, by one reader who had
only the requirements and that plan. Rows F7 to F10 are faults of the same
plan that were known before that review, and row F11 was found by the CI
run of the first landing of 1.1. Rows G1 to G4 were found by the layout and
release run of the repaired core reset (row E10). They hold the faults
that the reviews missed and the changes of the plan that the work forced, and
each was taken through the same form with the case that showed it.

Severity is high where output data or framing goes wrong in normal use, medium
where it goes wrong after a reset, at a limit or only in a checker, and low
where the documents leave an outcome open. A layout fault is high when the
block cannot be routed or timed with it. "Open" means that the design has no
fix for the case yet. The results are those of runs at LANES = 2 on the RTL
of commit 78986e3 or later. Coverage and the two mutant runs, which belong to
no single row, pass as well (99.41% of lines, 99.19% of branches, 26 of 30 and
16 of 20 mutants found on the RTL of 6792cc2).

The last column gives each row's state at release 1.0, whose layout is run
g1: the layout that ``make synth layout final`` builds at commit 6792cc2,
with the bounded lane (D13) and the column gaps kept free at placement (E9).
A row is closed when its test or run passes on the release's RTL, netlist or
layout, open and listed when the README names it among the open items, and
accepted when the case stays possible for the reason given. A test=NAME entry
is a run of the testbench (Top-level testbench, Runs). Every such run passed
on the release's RTL in sign-off's function checks (``signoff run --only
lock,design,bench,coverage,mutants``, bench 16 of 16 items,
``hop_latency_cycles`` 3,012 and ``hop_cycles`` 3,209), and ``make
bench-sim`` with the lane index check passed on it too. On g1 itself
sign-off has run its slack, electrical and clocks checks only. The project
has run both equivalence proofs on it (Column gaps kept free at placement),
both port checks and the four-state run (Beamformer port record), and the
floorplan check on its placement.

Three whole sign-off runs are cited. Run signoff_hold is that of d831b32 on
its own layout (h4). Run w1 is that of c21ef91 on the layout r1, which held
d831b32's netlist bit for bit. It was stopped for want of memory after 56
minutes, with every finished check passing and ir, lvs, routing, drc and
goals unfinished, and what it passed covers r1 only. Run w2 is the whole run
of 6792cc2 on g1 from a clean clone. It ended SIGNOFF PASS with 29 checks
passed (``runs/signoff.rst``), so every row that rests on a whole-run check
is confirmed on g1 by w2.

.. list-table::
   :header-rows: 1
   :widths: 5 26 6 26 15 13 11

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
     - State at the release
   * - A1
     - The rx FIFO was drained while the engine idled in the lane phase, so
       back-to-back hops stacked and hop N+1 waited about 3,860 cycles. A
       queued write changed the beams in mid-hop.
     - high
     - No packet leaves the rx FIFO until the previous hop is complete
       (Beamformer block: specification, Hop schedule, and Beamformer
       interface, Order).
     - test=workload, test=queued
     - pass
     - closed
   * - A2
     - A reset of one domain left the two ends counting packets differently,
       so a header was taken as a sample and a cut tx packet reached the hub
       short.
     - high
     - The port counts packet lengths on the audio reset only, drops the rest
       of a cut rx packet, pads a cut tx packet and counts both in
       ``FRAMING_ERRORS`` (specification, Resets and the link).
     - test=reset_core, test=reset_audio, test=reset_both
     - pass
     - closed
   * - A3
     - One reset synchronizer per clock could not clear both FIFO sides
       without a pointer race or an unbounded crossing.
     - high
     - Each domain has an own and a link reset, ``rx_ready`` waits for both
       sides and the sweep, and the minimum length is 8 ``clk_audio`` cycles
       (specification, Resets and the link).
     - test=reset_mixed, test=reset_both; crossings check of signoff_hold, w1
       and run w2
     - pass (bench); crossings 11 of 11 in signoff_hold and on r1 in w1
     - closed: the crossings check passed on r1 in w1 and on g1 in w2 (11 of
       11)
   * - A4
     - Reset and status paths between the clocks had no bound and were timed
       as synchronous, with edges 0.02 ns apart.
     - medium
     - The specification names every crossing (FIFO pointers and words, link
       resets, the ready flag, the framing count). Their bounds and reasons
       belong to the constraints.
     - early sign-off check of CI on the placed layout of 35ce296 (sdc,
       constrained, exceptions); the same checks and crossings in w1 and run w2
     - pass on r1: CI of 35ce296 (sdc 30, constrained 26, exceptions 3 items)
       and w1 (the same counts, crossings 11 of 11)
     - closed: on g1 in w2 sdc 30, constrained 26, exceptions 3 and crossings
       11 items passed
   * - A5
     - At 2 lanes the plain sequence reached about 3,490 of 3,500 cycles.
     - high at LANES = 2
     - Both overlaps are in the specification (Hop schedule), which derives
       3,300 cycles at LANES = 2 and 2,660 at LANES = 4.
     - test=workload (``hop_latency_cycles``)
     - pass, 3,012 cycles
     - closed
   * - A6
     - The pack wrote Z[k] and Z[128-k] into one frame bank for 42 of 63
       bins, which took about 106 cycles rather than 64.
     - medium
     - No fix needed now. The pack writes each band as the lanes deliver it,
       8 words per 40-cycle slot at LANES = 4, so bank conflicts cost at most
       a few cycles after the last band.
     - test=workload (``hop_cycles``, energy in every band), test=stalls (case
       every_band)
     - pass, 3,209 cycles
     - closed
   * - A7
     - A noise power of zero read every band as speech and never left zero.
     - medium
     - The update ends in max(N + inc, ``NOISE_FLOOR``) and the sweep writes 1
       into every noise word (specification, Lanes).
     - test=silence_noise, test=reset_core
     - pass
     - closed
   * - A8
     - The R port's address pins lie on three macro edges, about 420 um from
       a register in the top channel.
     - medium
     - The plan places each bank's R-port address registers at its east end.
       The floorplan is now given in Beamformer floorplan (Macro grid and
       Channels).
     - floorplan check (``make check-floorplan``) on the placed layout of g1;
       sign-off slack on g1
     - pass, ``addr1`` +6.97 ns, ``csb1`` +5.63 ns at placement of 35ce296. The
       floorplan check passes on g1's placement, and g1 meets setup at ss with
       +0.714 ns
     - closed
   * - A9
     - Two radix-2 restoring steps take about 9.9 ns a cycle.
     - medium
     - The divisor is normalized to 24 bits and the divider has a radix
       parameter of 2 or 4 (specification, Lanes and Units).
     - test=divider (``divider_min``); worst paths by class on r1 with
       sign-off's parasitics; sign-off slack on g1
     - pass. On r1 no divider path is among the 20 worst at ss, and the worst
       has +1.420 ns. On g1 every path at ss has at least +0.714 ns (the worst
       paths by class were not read on g1)
     - closed
   * - A10
     - Flat synthesis merged the lockstep lanes' registers into one copy.
     - medium
     - Synthesis keeps every register. This is a flow setting and is not in
       the specification.
     - synthesis at 6792cc2 (Beamformer port record); ``make equiv
       equiv-final`` on g1; sign-off rtl and equiv checks of signoff_hold, w1
       and run w2
     - 133,593 cells at LANES = 4 and 82,040 at LANES = 2 in the first runs. At
       6792cc2 81,665 cells and 19,522 registers, and the equivalence checker
       proves both netlists of g1 equal to the RTL (row D13). Sign-off's rtl (7
       of 7) and equiv (6 of 6) checks passed on r1 in w1
     - closed: the proofs of g1's netlists, and sign-off's rtl (7 of 7) and
       equiv (6 of 6) checks on g1 in w2
   * - B1
     - The noise estimate at its floor saw a band power of 1,000, read it as
       speech and, weighted by an absence of 0, never climbed.
     - high
     - The noise update uses min(p, ``NOISE_PMAX``), so its weight is at least
       64/256 at reset, and inc is at least 1 while S is above N
       (specification, Lanes).
     - test=silence_noise (recovery from the floor and from a noise step)
     - pass
     - closed
   * - B2
     - A core reset cleared ``rx_ready`` between two ``clk_audio`` edges, so
       the hub and the port disagreed on one word. An audio reset cleared the
       parser in mid-cycle during a memory write.
     - high
     - Each domain takes the other's reset through a two-stage synchronizer
       on its own clock, for assertion and release (specification, Resets
       and the link).
     - test=reset_mixed, test=reset_core, test=reset_audio; crossings check of
       signoff_hold, w1 and run w2
     - pass (bench); crossings 11 of 11 in signoff_hold and on r1 in w1
     - closed: the crossings check passed on r1 in w1 and on g1 in w2 (11 of
       11)
   * - B3
     - An audio reset during output dropped words that the completion rule
       waited for, so the block hung.
     - high
     - A hop is complete when its overlap-add is done and each output word is
       in the tx FIFO or was dropped by a link reset (specification, Hop
       schedule).
     - test=reset_audio (at every output word and held across the start of
       output)
     - pass
     - closed
   * - C1
     - The pack writes lane outputs into the frame buffer while the second
       pair's unpack still reads it. Band 2 arrives about 50 cycles into the
       unpack and writes F[63] and F[32], which the unpack reads for k = 63
       at about cycle 127 and for k = 32 at about cycle 65. Band 3 overwrites
       F[95] and F[96] the same way.
     - high
     - The filterbank refuses pack writes until the second unpack has
       finished, and the bands that finish earlier wait in the lanes' output
       registers and the dispatcher (specification, Hop schedule).
     - test=workload (bit-exact output, energy in every band)
     - pass
     - closed
   * - C2
     - A domain's link reset clears its own FIFO pointers at assertion, and
       the other domain sees the jump through a synchronizer as fast as it
       sees the reset. With the rx FIFO empty at pointer 5 in mid-write, an
       audio reset moves the write pointer to 0. If the pointer resolves one
       ``clk_core`` edge before the reset, the core reads 27 words present,
       takes a stale entry and writes it into ``u_fbw``, which the audio
       reset must keep. A core reset can likewise send a stale tx word as a
       header.
     - high
     - A FIFO side clears its pointers only while its own link reset and the
       other side's, synchronized back, are both asserted. The pointers have
       no asynchronous reset, and the 8-cycle minimum covers the round trip
       (specification, Resets and the link).
     - test=reset_mixed, test=reset_audio (a reset in each cycle of a word's
       way through the FIFO); crossings check of signoff_hold, w1 and run w2
     - pass (bench); crossings 11 of 11 in signoff_hold and on r1 in w1
     - closed: the crossings check passed on r1 in w1 and on g1 in w2 (11 of
       11)
   * - C3
     - With ``tx_valid`` high and ``tx_ready`` low, a core reset alone drops
       ``tx_valid`` before the word is taken. The interface says that an
       offered word stays until taken, and does not say whether the padding
       replaces the withdrawn word.
     - medium
     - A tx word already offered when the reset arrives stays on ``tx`` until
       it is taken, and the padding starts after it (specification, Resets
       and the link).
     - test=reset_core (with tx back-pressure)
     - pass
     - closed
   * - C4
     - After ``rst_core_n`` falls, ``rx_ready`` stays high until the second
       or third ``clk_audio`` edge, so one or two words are accepted while the
       core is already in reset and are then lost. The interface does not
       say so.
     - medium
     - The interface states when ``rx_ready`` falls after ``rst_core_n``
       and what becomes of the words taken at the fall (interface, Resets).
       Since row E10 the core's reset begins only once ``rx_ready`` has
       fallen.
     - test=reset_core, test=reset_mixed, make rx-reset
     - pass
     - closed
   * - C5
     - An audio reset during a hop clears both sides of the rx FIFO. A write
       to ``CONTROL`` and a read queued there behind the hop are never
       executed, the read gets no response and no counter records it. A write
       packet cut between hops keeps the words already written. Neither
       outcome is stated.
     - medium
     - A reset of either side discards every word in both FIFOs. Packets that
       were wholly in a FIFO are neither executed nor counted, and words of a
       write already written stay (interface, Resets).
     - test=reset_audio, test=queued
     - pass
     - closed
   * - C6
     - Twiddle W^0 has a real part of +1.0, which Q1.15 cannot hold. The
       inverse transform negates W^32's imaginary part of -1.0 (0x8000) to
       +1.0, which overflows the multiplier's 16-bit operand and flips those
       products.
     - medium
     - Windows and twiddles are round(32767 x value), so W^0 is 0x7FFF
       (interface, Memory maps). The inverse butterfly changes the signs of
       the product terms, not of W.im (specification, Analysis).
     - test=config, test=workload
     - pass
     - closed
   * - C7
     - The specification does not derive the latency or its margins. From the
       plan's table and the two overlaps it is about 2,650 cycles at
       LANES = 4 (margin about 850) and about 3,300 at LANES = 2 (margin about
       200). With back-to-back hops, hop N+1's last sample is accepted about
       415 cycles after hop N completes and its first output leaves about
       2,650 or 3,300 cycles later.
     - medium
     - The specification derives 2,660 cycles at LANES = 4 (margin 840) and
       3,300 at LANES = 2 (margin 200), with the 415-cycle wait of
       back-to-back hops (specification, Hop schedule).
     - test=workload (``hop_latency_cycles``, ``hop_cycles``)
     - pass, 3,012 and 3,209 cycles
     - closed
   * - C8
     - The interface does not say when a cut rx packet is counted in
       ``FRAMING_ERRORS``. If the count is made when the dropped rest ends,
       it crosses while the root clock may be off and races with a read of
       the register sent right behind it.
     - low
     - The count is passed at the link's release, through a synchronizer on
       the free core clock, while the sweep keeps the core clocked
       (specification, Resets and the link).
     - test=reset_core (read of ``FRAMING_ERRORS`` behind the dropped rest)
     - pass
     - closed
   * - C9
     - A write or read of length 0 to space 7, or at an address past the end
       of its space, is both rejected and "not an error" under the packet
       rules.
     - low
     - The reject checks come first, and only a packet of length 0 that
       passes them is not an error (interface, Packets).
     - test=malformed
     - pass
     - closed
   * - C10
     - A hub that holds ``tx_ready`` low until it has sent the next hop
       deadlocks. Hop N's 33 output words do not fit the 16-word tx FIFO, so
       hop N never completes and ``rx_ready`` stays low after 16 words.
     - low
     - The host must not hold ``tx_ready`` low until it can send the next
       hop (specification, Hop schedule).
     - test=stalls
     - pass
     - accepted: the rule binds the host, because a 33-word output packet
       cannot fit the 16-word transmit FIFO (specification, Hop schedule);
       test=stalls keeps to it
   * - D1
     - At LANES = 2 each lane took a band only every 80 cycles rather than 40.
       A lane raised ``in_ready`` for one cycle at its period boundary and
       ran an empty period when no band was offered, and the dispatcher's
       single holding register let the two lanes' boundaries fall within 4
       cycles of each other. The latency was 4,167 cycles against 3,500.
     - high
     - A lane that still expects a band of the current hop waits at its
       boundary until the band comes.
     - test=workload (``hop_latency_cycles``)
     - pass, 3,012 cycles
     - closed
   * - D2
     - The plan's 200 um dispatcher spine overflowed global routing by
       11,333 tracks at two lanes, and by 26,616 at four lanes with
       ``u_fbw`` and ``u_spec`` at the column ends.
     - high
     - The spine is 400 um wide and ``u_fbw`` and ``u_spec`` stand beside its
       middle (Beamformer floorplan, Macro grid and Channels).
     - global route of the flow; sign-off routing check of r1 and of run w2
     - pass, 12 tracks on the first two-lane floorplan; r1: 1 track at global
       route, routing check clean (``signoff run --only``). g1: 864 tracks
       after the first passes (row E9); routing check clean in w2
     - closed: the routing check passed on g1 in w2 (6 of 6, 0 router
       violations, no signal wire above met4)
   * - D3
     - The plan puts one lane in each macro row, which cannot hold at
       LANES = 2, where a lane has four banks.
     - low
     - Each lane takes two rows, one bank pair to a row (Beamformer
       floorplan, Macro grid).
     - floorplan check on the placed layout of 35ce296 in CI and of g1
     - pass on both; on g1's placement in 19 s (core 3,372.7 x 2,551.4 um,
       aspect 1.322, 16 chains)
     - closed
   * - D4
     - The plan's estimate of 15,000 cells a lane was low, since a lane is
       about 25,800. Four lanes came to 133,593 cells, so the block was built
       with two (82,040 cells), whose latency budget is 3,300 of 3,500 cycles
       (margin about 6%).
     - low
     - None needed in the plan's structure. The specification records the
       counts (specification, Size).
     - test=workload (``hop_latency_cycles``)
     - pass, 3,012 cycles (margin 14%)
     - closed
   * - D5
     - The port-exclusivity assertions in the top fired before the first
       reset from a random or all-ones start, which stopped every gate-level
       and mutant run.
     - low
     - The assertions were removed. Exclusivity holds by construction,
       because the command unit owns port 0 only between hops, and the macro
       model flags any read and write of one address in one cycle.
     - gate-level simulation of the netlists: sign-off gatesim of signoff_hold
       and w1; the port compare and four-state runs on g1's final netlist
       (Beamformer port record); sign-off gatesim of run w2
     - pass, 12 of 12 runs; gatesim 24 of 24 items in signoff_hold and on r1 in
       w1. On g1's final netlist 16 hops are bit-identical with the IHP
       netlist, and 0 unknowns are left after reset
     - closed: the project's gate-level runs on g1, and sign-off gatesim on g1
       in w2 (24 of 24)
   * - D6
     - In scan shift the SRAMs' chip selects and write enables follow the
       shifted state, so shift makes random macro accesses. The macro model
       saw a read and a write of one address at 43.7 us of a shift run.
     - medium
     - The memory wrapper deselects both ports while its ``hold`` input,
       tied to ``scan_en``, is high. This is the one RTL change after the
       freeze. The scan shift check now requires every macro select to stay
       high through the shift, with the model's collision check on.
     - scan shift check (``make scan-shift``) on r1, with the bad case
       ``scan_macro_select_not_held.sed``; on g1 in the release run (``make
       signoff``)
     - pass on the final layout of the change: 28 of 28 selects held at
       1,661 clock edges each. The check failed the layout before it, with
       27 selects not held and a collision in ``u_ola`` at 58.5 us
     - closed: on r1 and on g1 (the release run's own checks) all 16 chains
       shifted with 19,522 flops, 28 of 28 selects held through 1,661 edges,
       and the four bad netlists rejected
   * - D7
     - Placement and the clock tree estimated wires with the technology LEF's
       met2 and met3 values, under half the extracted capacitance, so the
       trees and the reset distribution were sized for light wires. The
       first routed layout missed setup at the slow corner by 2.71 ns from
       the core reset synchronizer to flop reset pins, with slews up to
       3.9 ns.
     - high
     - The estimates are calibrated to the extraction (0.21 fF/um and
       1.4 ohm/um for signals at the slow corner), and repair runs on the
       extracted routes.
     - sign-off slack and electrical checks on g1 (setup and slew at ss on
       extracted wires)
     - first sign-off run: -1.47 ns, 232 slew pins. r1: +0.628 ns, worst slew
       0.58 ns against 0.75 ns. g1: setup +0.714 ns at ss, electrical 28 of 28
       items, no pin over a limit
     - closed
   * - D8
     - Each SRAM clock pin hung on a register leaf whose buffer stood up to
       1.2 mm away, so the wire out to the macro slowed every register on
       that leaf: 96 clock pins over 150 ps at tt, and a capture flop in the
       worst setup path paid 0.73 ns of setup time for its 0.67 ns clock
       edge.
     - high
     - Each macro clock pin has a pair of clock buffers of its own, fed from
       the net above the chosen leaf's feed (Beamformer floorplan, Clock
       tree, routing and ECO).
     - sign-off clocks and electrical checks on g1
     - no clock pin over the limit, no slew miss on a tree net (closure runs e6
       and e7). r1: worst clock slew 133.2 ps. g1: clocks 24 of 24 items and
       electrical passed, worst clock slew 106.9 ps at tt against 150 ps
     - closed
   * - D9
     - The flow read the kit's cell LEF, in which the antenna diode has a gate
       area; sign-off's export reads the flow platform's copy, in which it has
       none. The flow's antenna check therefore passed nets that sign-off
       failed (35 in the first sign-off run, 25 on the layout of 6cf027b).
     - medium
     - The flow reads the platform's technology and cell LEF.
     - sign-off antenna check of w1 and of run w2
     - pass in closure runs e3 to e7, in signoff_hold, on r1 (w1, 1 of 1) and
       on g1 (w2, 1 of 1)
     - closed: the antenna check passed on g1 in w2 (1 of 1)
   * - D10
     - At a placement density of 0.45 the lanes' logic packed at the spine
       ends of its channels and in the 60 um gaps beside the lane banks; the
       lanes' routes went round, and the worst path of the layout of 6cf027b
       held a 250 um net of 402 fF.
     - high
     - Placement at density 0.40 in the placer's routability mode.
     - closure runs e1 to e3; r1 and g1, placed at density 0.40
     - routed slack +0.55 ns against -0.30 ns on the same netlist (e3, e1).
       Sign-off setup at ss +0.628 ns on r1 and +0.714 ns on g1
     - closed
   * - D11
     - The flow platform's technology LEF gives the cut layers no
       resistance, so the flow's extraction counted every via as a short. It
       read a 566 um net at 0.66 ns of slew at ss where sign-off read 0.79 ns
       against the limit of 0.75 ns.
     - medium
     - Every extraction of routed wires sets the kit's nominal cut
       resistances first, and long nets whose slew comes within 15% of the
       limit move to met3 and met4 at the ECO stage (Beamformer floorplan,
       Clock tree, routing and ECO).
     - sign-off electrical check on g1
     - pass: no pin over a limit in the whole sign-off run of 183ba4f (closure
       run f5), in signoff_hold, on r1 (worst slew 0.58 ns) and on g1 (28 of 28
       items)
     - closed
   * - D12
     - and2_0's npc layer lies within 0.27 um of both its edges. Abutted to
       any of 65 cells it breaks npc.2, and five such pairs failed DRC in
       the sign-off run of 77ad14f. The padding covered the tie cell alone.
     - medium
     - The ECO stage turns every and2_0 into an and2_1 of the same outline
       and reroutes its nets, and no later step may use and2_0. Every other
       npc.2 abutment in the kit involves conb_1, which is padded.
     - the ECO stage's swap in g1; run g2, synthesized without ``and2_0``, as
       the failing case (runs/column_gaps.rst); sign-off drc check of run w2
     - g2 failed the ECO stage's limit check with 11 clock pins at up to 0.77
       ns against 0.66 ns, so g1 keeps ``and2_0`` and swaps it. No npc.2 marker
       and no ``and2_0`` in the whole sign-off runs of 183ba4f and d831b32 (drc
       3 of 3 items in signoff_hold). The drc check did not finish in w1 and
       passed on g1 in w2 (3 of 3)
     - open, listed in the README. The swap holds npc.2: drc passed on g1 in
       w2 (3 of 3, no marker)
   * - D13
     - Index registers of the lane can address past the end of four arrays
       (``history_re``, ``reference_re``, ``steer_re``, ``back_re``). Most
       such states are never reached, but at phase 39 the filter operand
       reads ``reference_re[3]`` and loads x into registers that no output
       uses. The equivalence proof stayed undecided while those x were free
       values.
     - low
     - The RTL bounds every index: each reference index 3 maps to 2 and each
       tap index 12 to 15 to 8 to 11. Its netlist crowded the lane channels at
       placement until the column gaps were kept free (row E9), and the proofs
       now take the reference's x as free values.
     - equivalence proofs of the synthesized and the final netlist of g1
       (``make equiv equiv-final``); the lane index check in ``make
       bench-sim``, with its bad case ``lane_history_index_past_end.sed``; run
       g1 (runs/column_gaps.rst)
     - pass: both proofs with x free (16 and 2 minutes), every bench run with
       the check bound into every lane, and the bad copy stopped by it
       (``history[15]`` written in phase 5). g1 placed and routed, sign-off
       setup +0.714 ns and hold +0.101 ns
     - closed
   * - E1
     - Setup at ss was met by 0.051 ns on a clock gate's enable: the
       register that launches it is clocked 5.85 ns after the gate's own
       clock pin, because the tree below the gates was 6.5 ns deep.
     - medium
     - The worst paths of each mode are read by class on sign-off's
       parasitics (``make worst-paths``). The gate enables lose the tree
       below their gate, so the tree was rebuilt (E2). The flow's extraction
       reads 0.117 to 0.16 ns more slack than sign-off's, from 9% less
       coupling capacitance, so the ECO stage keeps 0.15 ns in hand.
     - runs/worst_paths.rst, runs/closure_tree.rst: worst paths by class on h4
       (paths_h4) and on r1; sign-off slack on r1 and g1
     - r1: setup +0.628 ns at ss (was +0.051), hold +0.107 ns, the flow 0.02 ns
       over sign-off. g1: setup +0.714 ns at ss in func, +2.17 ns in shift and
       capture, tt +2.49 ns, ff +3.15 ns, hold +0.101 ns at ff; the flow read
       +0.72 ns after the ECO stage
     - closed: the closure holds on two netlists (r1 and g1), and on g1 the
       flow's figure is within 0.01 ns of sign-off's
   * - E2
     - The four inner clock gates stood in the spine, 1 mm from a lane's
       registers. Each lane gate was clocked at the depth of the root's
       registers and its tree then spanned the distance again, 9 to 15
       levels in all.
     - medium
     - Each inner gate is moved to its registers before the tree is built,
       and the inner levels are built at a load ratio of 0.8. The expected
       insertion delay is derived in the floorplan (Clock insertion delay).
     - branch table of the clock report; sign-off clocks and slack on r1 and g1
     - r1: clk_core at the registers 5.57 to 6.36 ns at ss (mean 6.00, was
       6.51), 1.6 ns over the derived floor. g1: latency 6.22 ns, skew 0.70 ns,
       port skew 0.21 ns; the clocks check passed on both
     - accepted: the clocks check passes on g1 and setup is met with +0.714 ns;
       the depth above the floor comes from the tree builder balancing every
       branch against the slowest (Beamformer floorplan, Clock insertion delay)
   * - E3
     - Row D13 (out-of-range reads).
     - low
     - See D13.
     - equivalence proofs (see D13)
     - pass with x free, see D13
     - closed, as D13
   * - E4
     - and2_0 was kept out only by a swap after routing (D12).
     - low
     - Leaving it out at synthesis and every repair changes the netlist. That
       netlist crowded the lane channels (n2), and with the column gaps kept
       free (g2) it failed the ECO stage's limit check, so the swap at the ECO
       stage stays.
     - runs n2 and g2 as the failing cases (runs/column_gaps.rst); sign-off drc
       check of run w2
     - g2: 11 clock pins left at up to 0.77 ns against 0.66 ns (clock buffers
       of ``u_hist0`` and ``u_coef``); g1 keeps ``and2_0`` and swaps it; drc
       passed on g1 in w2. Tried again on the banked netlist of 1.1 (layout
       p8, runs/clock_gating.rst): 14 pins left at up to 0.94 ns (clock gate
       copies of lane 1), so 1.1 keeps the swap too
     - open, listed in the README. drc passed on g1 in w2 with the swap (3 of
       3)
   * - E5
     - The ECO stage read no slew after its last reroute, and a net
       lengthened there (191 to 554 um, 1.075 ns) was seen first at
       sign-off.
     - medium
     - The stage ends on the timer's slew and capacitance report on its last
       extraction with the limit tightened by 12%, repairs and reroutes up
       to two rounds, and fails if a pin is left over.
     - ECO stage of every flow run: g1, with n1 and g2 as the failing cases
     - pass on g1: no pin over the tightened limit (r1: 4 pins found and
       repaired in one round). The check stopped n1 (174 pins) and g2 (11 pins)
     - closed
   * - E6
     - The mutant run left survivors within the bars, among them a stuck-at
       on the audio link synchronizer's second stage and one on the lane
       enable.
     - low
     - The testbench holds every hop to the schedule's cycle count, which
       kills survivor 93. No test at the ports can kill the other eight
       (tb/README.rst gives each reason), and the design is not changed.
     - sign-off mutants check on the RTL of 6792cc2; the ``HOP_CYCLES`` check
       of every bench run with ``tx_ready`` high
     - all 26 of 30 and control 16 of 20 caught, with the same eight survivors
       as at eda76cb; survivor 93 killed by the hop-cycle check; the other
       eight are argued equivalent or invisible at the ports (tb/README.rst)
     - accepted: the eight survivors change nothing at the ports within the
       specification (Top-level testbench, Surviving mutants)
   * - E7
     - CI ran its parts one after another, 48 to 56 minutes.
     - low
     - Three lanes side by side with fixed thread counts (``make ci``).
     - CI run from a clean clone (``make ci`` at 35ce296)
     - open: the CI run of c21ef91 on a clean checkout took 2,547 s (42
       min). Its long pole is sign-off's routing check after the flow. The
       replica from a clean clone took 44 min beside other runs, and its
       proof ran out of budget under that load (passed in 4 min when run
       again)
     - open, listed in the README (targets table)
   * - E8
     - The README gave no coverage figures.
     - low
     - Lines, branches and mutants caught stand in the targets table.
     - sign-off coverage and mutants checks on the RTL of 6792cc2; ``make
       toggle-coverage`` at 6792cc2
     - lines 99.41% (1,187 of 1,194), branches 99.19% (615 of 620), mutants 26
       of 30 and 16 of 20 (w2); toggles 92.45% (21,462 of 23,215 bits) at
       6792cc2
     - closed
   * - E9
     - With every lane index bounded (D13), global placement filled the 60 um
       gaps between the lane bank columns with logic. The bounded lane's global
       route reached 139% at (2,567, 1,366) um, the mouth of lane 1's column
       gap into the channel between macro rows 1 and 2, and overflowed by 6,411
       tracks after the first passes (n1). The side pins of both neighbouring
       macros need those tracks.
     - high
     - A soft placement blockage covers each column gap beside each macro row,
       in both halves (Beamformer floorplan, Channels). Repair may still put
       buffers there.
     - run g1 (runs/column_gaps.rst); sign-off slack, electrical and clocks on
       g1; sign-off routing check of run w2
     - g1: 864 tracks after the first passes (r1: 1,254), tightest spot back at
       the spine (124%). Sign-off setup +0.714 ns at ss and hold +0.101 ns at
       ff, slack, electrical and clocks passed
     - closed: the routing (6 of 6) and drc (3 of 3) checks passed on g1 in
       w2
   * - E10
     - After ``rst_core_n`` fell, ``rx`` took a word at each of the next two
       ``clk_audio`` edges while the core's own and link resets were already
       asserted, because the pin reset the core at once and reached the
       audio side only through a synchronizer. The requirements allow no
       transfer while the logic behind a port is in reset.
     - medium
     - The core's reset waits for the audio side: the audio link takes the
       pin through its synchronizer, and the core's reset request is the pin
       ORed with the audio link reset, so the core enters reset just after
       the edge at which ``rx_ready`` falls. ``rx_ready`` still falls only on
       a ``clk_audio`` edge, so host and port count the same words
       (specification, Resets and the link).
     - make rx-reset (twelve phases of the fall across a ``clk_audio``
       cycle), make rx-reset-bad (the wiring before the repair), locked bench
       test=reset_core, test=reset_mixed
     - rx-reset passes; on the wiring before the repair it fails with words
       taken while the core is in reset
     - closed
   * - F1
     - With the SRAM port clocks gated to accesses, ``clk0`` has no edge in
       reset, so the macro model's same-address check is not armed before the
       first access. A port-1 read of the address that port 0 writes on the
       first access after reset goes unreported, and a stream whose port-0
       bursts always end while port 1 reads never arms it.
     - high
     - Both port gates run throughout the core reset (``clocks_on``, the
       inverted synchronized core reset, on the gates' test enable).
     - ``make sram-gate``, run ``reset_collision`` (collision on the first
       access after a 4-cycle reset); its bad copy
       ``sram_clocks_on_unread.sed``
     - pass: the planted collision at address 200 is reported; with
       ``clocks_on`` unread the run passes silently
     - closed
   * - F2
     - The SRAM select now also reaches the port gate, through an OR with the
       registered select, against the gate's clock, which is one gate delay
       (0.37 ns at ss) ahead of the macro pin. Against 1.0 such a path loses
       0.73 ns (enable rising) to 1.24 ns (falling).
     - medium
     - None in the RTL. The select paths are timed with the gate in the clock
       path at both corners, and the layout is repaired where they bind.
     - sign-off slack at ss and ff on the release layout
     - pass on the release layout p10 (sign-off slack, 66 items): setup
       +0.247 ns at ss on the root gate's enable, not a select path; hold
       +0.369 ns at ss and +0.142 ns at tt on macro pins (estimates, typical
       SRAM view)
     - closed
   * - F3
     - The plan's threshold of 4 bits did not follow from its own argument (2
       bits pay in area), and its gate counts did not match the script's.
     - low
     - The threshold is derived from the clock-pin energies (Beamformer power
       and clock gating, Register banks), kept at 4 bits as a margin, and the
       counts are taken from the script's report.
     - ``build/synth/banks.txt`` of the release synthesis
     - 239 gates for 17,236 bits, 2 bits left on enable flip-flops
     - closed
   * - F4
     - The free-running registers beside the root (synchronizers, the rx FIFO
       read side) cannot stay balanced to the gated registers at both corners,
       because a gate's delay scales from ss to ff by 0.38 and a buffer's by
       0.45, so hold repair is still needed between the two groups.
     - low
     - Balance at ss by the tree builder, and hold repair at ff on the paths
       between the groups.
     - sign-off hold at ff and clocks check on the release layout
     - hold +0.082 ns at ff in every mode on p10; the free-running
       registers are clocked at 6.28 to 6.34 ns at ss, the banks at 6.44 to
       7.18 ns
     - closed
   * - F5
     - With the shared RTL unchanged for the banks, the IHP references of the
       new and the 1.0 RTL are one netlist, and neither sees the sky130-only
       gates, the lost collision check or long stops of the root gate.
     - low
     - The sky130 netlists are proved against the RTL in steps, each clock gate
       standing for its enable (``make equiv equiv-final``). Sign-off runs
       every bench run on both sky130 netlists, ``real_rate`` with 50,000
       cycles between hops among them. The comparison with 1.0's reference
       stays, since the release asks for it and it catches a later change of
       the shared RTL.
     - ``make equiv equiv-final``; sign-off gatesim; ``make port-compare``
       (both references)
     - equivalent in all three steps on p9's netlists (5, 2 and 8 minutes);
       both port comparisons 528 words identical on p9's final netlist
     - closed
   * - F6
     - The plan's idle part named what toggles between hops and stopped
       nothing, and no run measured idle power.
     - low
     - Idle and in-use power are measured by sign-off's power check on the
       ``real_rate`` run, in windows between hops (``make power-idle
       power-inuse``). The banks stop the rx FIFO's words, which were clocked
       on every audio edge while empty.
     - runs rel_idle and rel_inuse (1.0) and their repeat on the release
     - 1.0: 58.85 mW in use and 44.38 mW idle, of which 42 mW is the SRAM
       count (estimates). 1.1: runs/release_1_1.rst
     - closed
   * - F7
     - A port clock that runs only on accesses hides the macro model's unknown
       read data in the cycle after a read's data, and arms its collision
       check only on idle edges that no longer come.
     - high
     - The port's clock also runs in the cycle after each access (and through
       reset, row F1).
     - ``make sram-gate``: runs ``ports`` (unknown after the read's cycle),
       ``collision``, ``hold_clocks``; bad copies
       ``sram_clock_on_access_only.sed``, ``sram_clock_after_reads_only.sed``
     - pass: 6,868 unknown checks, every planted collision reported; each bad
       copy caught
     - closed
   * - F8
     - The free-running registers left early at the root, while the gated
       branches sit behind gates, widen the skew that sign-off spans over
       every ``clk_core`` sink, and an early sink costs hold repair at ff.
     - medium
     - The tree builder balances every branch, the free-running ones to the
       depth of the gated registers.
     - sign-off clocks check at ss and hold at ff
     - clocks check passed on p10 (24 items): port skew 0.171 ns at ss,
       latency 6.64 ns, skew 0.94 ns; hold +0.082 ns at ff
     - closed for hold and the clocks check; the skew aim of 0.5 ns is
       missed (0.94 ns), open and listed in the README
   * - F9
     - The power goal of 186 mW could be met by gating the SRAM clocks alone,
       since the SRAM view charges every edge whether selected or not, while
       the standard cells' power stays as in 1.0.
     - medium
     - A second goal holds the standard cells alone (``cell_power_mw`` at most
       98 mW).
     - sign-off goals check
     - p10: ``power_mw`` 123.9 mW (goal 186) and ``cell_power_mw`` 72.3 mW
       (goal 98), estimates on the typical SRAM view
     - closed
   * - F10
     - Register gates written into the shared RTL would enter the IHP reference
       too, where a fault common to both netlists cannot show in the port
       comparison.
     - medium
     - The banks are made after synthesis of the sky130 netlist alone, and the
       port comparison also holds the sky130 netlist against the IHP reference
       synthesized from release 1.0's RTL (commit 434ddcc), which fails when
       that reference cannot be built.
     - ``make port-compare port-reference-bad``
     - pass: both IHP references (identical netlists today) give 528
       words identical to the sky130 stream of p9; the missing release
       commit and a missing reference are rejected
     - closed
   * - F11
     - A gate-enable fault that only lets a gated clock run in cycles with no
       access changes no output, so the locked testbench cannot catch it, and
       sign-off's proof, which would set such a mutant aside, gets 20 s of
       CPU and decides nothing on this block. The port gates brought two
       such mutants into the draw (10 and 16), which took the draw over all
       modules from 26 to 24 of 30, under its bar of 26.
     - medium
     - A monitor of every gated clock on the real-rate run of the RTL: SRAM
       port clocks on every edge of the core reset and otherwise only around
       their port's selects, nothing below a closed root gate, and every gate
       closed between hops. The miss stays in the pending list.
     - ``make clock-idle clock-idle-bad``; sign-off mutants of run rel_1_1b
     - monitor: 14 of 14 macros, 0 faults on the RTL, and mutants 7, 10, 16
       and 97 each stopped on its own fault; sign-off: 24 of 30 and 16 of 20
     - open
   * - G1
     - With the core's reset request made of the pin and the audio link
       reset, the audio link synchronizer's output drives the clears of the
       core's reset synchronizers. Without a bound that path was timed as
       synchronous against the 0.02 ns gap between the two clocks' edges, and
       the first layout read -5.10 ns of recovery there and put hold cells on
       it for removal.
     - high
     - The path gets the crossings' one-core-period bound with no removal
       check, because only its assertion acts: the audio link is released
       only after it has seen the pin high, when the pin has already released
       the request. The sign-off crossing entries follow the new paths.
     - first layout of 0083c80; early check and crossings on the next
     - early check passed (constrained, exceptions, sdc); crossings 11 of 11
     - closed
   * - G2
     - On the repaired RTL's layout the root gate's enable missed setup by
       0.1845 ns at ss (``u_lane[1].u_core.out_valid`` to
       ``u_gate_root.u_cell/GATE``), and the ECO stage's repair reached only
       +0.04 ns of its own slack, which sign-off reads about 0.22 ns lower.
       Moving the launching registers one level up their tree met setup but
       put their clock pins on nets of 0.3 to 0.47 ns slew at ss (295.9 ps
       at tt).
     - high
     - The ECO stage gives every register under 0.30 ns of slack into the
       enable a ``clkbuf_16`` fed from the net two levels above its leaf,
       shared by the registers that meet there (Beamformer floorplan, Clock
       tree, routing and ECO).
     - sign-off slack and clocks on the layout, then run rel_1_2
     - 20 registers on 6 buffers: setup +0.121 ns at ss, hold +0.074 ns at
       ff, clocks 24 of 24
     - closed
   * - G3
     - A bank gate copy on six spread registers drove 150.7 ps of clock
       slew at tt, over the 150 ps limit, although it is the largest gate
       cell.
     - medium
     - The ECO stage puts a ``clkbuf_8`` before the registers of a gate net
       whose slew at ss is over 0.252 ns, into registers alone.
     - sign-off clocks on the layout, then run rel_1_2
     - three gate nets buffered; clocks 24 of 24
     - closed
   * - G4
     - The clock idle monitor took the ``rst_core_n`` pin as the core reset.
       With the core's reset now waiting for the audio side, it found every
       SRAM port clock low on the first ``clk_core`` edges after the pin fell
       (28 faults in the own checks of the release run).
     - medium
     - The monitor reads the core's own reset, which the port clocks follow.
     - ``make clock-idle clock-idle-bad``
     - 14 of 14 macros, 0 faults; every bad copy stopped on its own fault
     - closed
