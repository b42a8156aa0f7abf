Beamformer block: design review
===============================

The beamformer was reviewed three times, each time by readers who had no part
in the design and were given only the requirements and the document under
review. Two rounds read the architecture plan (Beamformer block: architecture
plan). The first found findings A1 to A10 and the plan was fixed. The second
found cases B1 to B3, which were fixed in the specification. The third round
read the specification (Beamformer block: specification) and the interface
(Beamformer interface) and gave findings C1 to C10. In every round the readers
worked concrete cases through the text step by step and kept only faults that
they could show.

In the third round the arithmetic was also checked where nothing was found.
The running power P stays below 2^35 while its history is consistent, the
quotient g stays below 2^15, F_e stays within 24 bits (g = 32,767 and
E = -2^23 give -8,388,352), and sh is at most 26. From the reset values with a
steady band power of 1,000 the noise estimate leaves the floor (1, 94, 157,
201, 232, 256, 295 in the first hops) and adaptation resumes at the seventh
hop. With the stated signs the update converges, because a reference model of
one canceller reaches a target gain of 0.6 - 0.3j within 300 hops.

Severity is high where output data or framing goes wrong in normal use, medium
where it goes wrong after a reset, at a limit or only in a checker, and low
where the documents leave an outcome open. "Open" means that the
specification does not fix the case yet. The results are filled in as the
runs are made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - A1
     - The rx FIFO was drained while the engine idled in the lane phase, so
       back-to-back hops stacked and hop N+1 waited about 3,860 cycles. A
       queued write changed the beams in mid-hop.
     - high
     - No packet leaves the rx FIFO until the previous hop is complete
       (Beamformer block: specification, Hop schedule, and Beamformer
       interface, Order).
     - test=workload, test=queued
     - not run yet
   * - A2
     - A reset of one domain left the two ends counting packets differently,
       so a header was taken as a sample and a cut tx packet reached the hub
       short.
     - high
     - The port counts packet lengths on the audio reset only, drops the rest
       of a cut rx packet, pads a cut tx packet and counts both in
       ``FRAMING_ERRORS`` (specification, Resets and the link). See C3, C5
       and C8 for what is still open.
     - test=reset_core, test=reset_audio, test=reset_both
     - not run yet
   * - A3
     - One reset synchronizer per clock could not clear both FIFO sides
       without a pointer race or an unbounded crossing.
     - high
     - Each domain has an own and a link reset, ``rx_ready`` waits for both
       sides and the sweep, and the minimum length is 8 ``clk_audio`` cycles
       (specification, Resets and the link). See C2 and C4.
     - test=reset_random, test=reset_both, sign-off crossings check
     - not run yet
   * - A4
     - Reset and status paths between the clocks had no bound and were timed
       as synchronous, with edges 0.02 ns apart.
     - medium
     - The specification names every crossing (FIFO pointers and words, link
       resets, the ready flag, the framing count). Their bounds and reasons
       belong to the constraints.
     - early sign-off check in CI, sign-off crossings check
     - not run yet
   * - A5
     - At 2 lanes the plain sequence reached about 3,490 of 3,500 cycles.
     - high at LANES = 2
     - Both overlaps are in the specification (Hop schedule). The derivation
       of the latency and its margins is not, see C7.
     - test=workload (``hop_latency_cycles``)
     - not run yet
   * - A6
     - The pack wrote Z[k] and Z[128-k] into one frame bank for 42 of 63
       bins, which took about 106 cycles rather than 64.
     - medium
     - No fix needed now. The pack writes each band as the lanes deliver it,
       8 words per 40-cycle slot at LANES = 4, so bank conflicts cost at most
       a few cycles after the last band.
     - test=workload (``hop_cycles``, energy in every band)
     - not run yet
   * - A7
     - A noise power of zero read every band as speech and never left zero.
     - medium
     - The update ends in max(N + inc, ``NOISE_FLOOR``) and the sweep writes 1
       into every noise word (specification, Lanes).
     - test=silence_noise, test=reset_core
     - not run yet
   * - A8
     - The R port's address pins lie on three macro edges, about 420 um from
       a register in the top channel.
     - medium
     - The plan places each bank's R-port address registers at its east end.
       The specification has no floorplan section yet, so the floorplan
       script carries this alone.
     - placement run (orientation check, R-port address slack)
     - not run yet
   * - A9
     - Two radix-2 restoring steps take about 9.9 ns a cycle.
     - medium
     - The divisor is normalized to 24 bits and the divider has a radix
       parameter of 2 or 4 (specification, Lanes and Units).
     - test=divider_min, placement run (divider paths at ss)
     - not run yet
   * - A10
     - Flat synthesis merged the lockstep lanes' registers into one copy.
     - medium
     - Synthesis keeps every register. This is a flow setting and is not in
       the specification.
     - first synthesis cell count, sign-off rtl and equivalence checks
     - not run yet
   * - B1
     - The noise estimate at its floor saw a band power of 1,000, read it as
       speech and, weighted by an absence of 0, never climbed.
     - high
     - The noise update uses min(p, ``NOISE_PMAX``), so its weight is at least
       64/256 at reset, and inc is at least 1 while S is above N
       (specification, Lanes).
     - test=silence_noise (recovery from the floor and from a noise step)
     - not run yet
   * - B2
     - A core reset cleared ``rx_ready`` between two ``clk_audio`` edges, so
       the hub and the port disagreed on one word. An audio reset cleared the
       parser in mid-cycle during a memory write.
     - high
     - Each domain takes the other's reset through a two-stage synchronizer
       on its own clock, for assertion and release (specification, Resets
       and the link). The FIFO pointer clear is still asynchronous, see C2.
     - test=reset_random, test=reset_core, test=reset_audio, sign-off
       crossings check
     - not run yet
   * - B3
     - An audio reset during output dropped words that the completion rule
       waited for, so the block hung.
     - high
     - A hop is complete when its overlap-add is done and each output word is
       in the tx FIFO or was dropped by a link reset (specification, Hop
       schedule).
     - test=reset_audio (at every output word and held across the start of
       output)
     - not run yet
   * - C1
     - The pack writes lane outputs into the frame buffer while the second
       pair's unpack still reads it. Band 2 arrives about 50 cycles into the
       unpack and writes F[63] and F[32], which the unpack reads for k = 63
       at about cycle 127 and for k = 32 at about cycle 65. Band 3 overwrites
       F[95] and F[96] the same way.
     - high
     - Open. The pack should write F only after the unpack has read it,
       with the bands that finish earlier (about 8 at LANES = 4, 4 at
       LANES = 2) held in registers. Delaying the lanes instead costs about
       130 cycles at LANES = 2.
     - test=workload (bit-exact output, energy in every band)
     - not run yet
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
     - Open. A domain should clear its FIFO pointers only once the other
       domain's link reset, synchronized back, is asserted too. The round
       trip still fits in the 8-cycle minimum.
     - test=reset_random (pointer and reset synchronizers skewed by one
       cycle), sign-off crossings check
     - not run yet
   * - C3
     - With ``tx_valid`` high and ``tx_ready`` low, a core reset alone drops
       ``tx_valid`` before the word is taken. The interface says that an
       offered word stays until taken, and does not say whether the padding
       replaces the withdrawn word.
     - medium
     - Open. The port should hold the offered word through a core reset
       alone and pad from the next word.
     - test=reset_core (with tx back-pressure)
     - not run yet
   * - C4
     - After ``rst_core_n`` falls, ``rx_ready`` stays high until the second
       or third ``clk_audio`` edge, so one or two words are accepted while the
       core is already in reset and are then lost. The interface does not
       say so.
     - medium
     - Open. The interface should give this window and say that these words
       count in the cut packet and are dropped with it.
     - test=reset_core, test=reset_random
     - not run yet
   * - C5
     - An audio reset during a hop clears both sides of the rx FIFO. A write
       to ``CONTROL`` and a read queued there behind the hop are never
       executed, the read gets no response and no counter records it. A write
       packet cut between hops keeps the words already written. Neither
       outcome is stated.
     - medium
     - Open. The interface should state that a link reset discards every word
       in the rx FIFO, that those packets are not executed or counted, and
       that words already written stay.
     - test=reset_audio, test=queued
     - not run yet
   * - C6
     - Twiddle W^0 has a real part of +1.0, which Q1.15 cannot hold. The
       inverse transform negates W^32's imaginary part of -1.0 (0x8000) to
       +1.0, which overflows the multiplier's 16-bit operand and flips those
       products.
     - medium
     - Open. Twiddle and window words should be defined as sat16 of the
       rounded value (W^0 is 0x7FFF), and the inverse butterfly should change
       the sign of the product terms rather than of the operand.
     - test=config, test=workload
     - not run yet
   * - C7
     - The specification does not derive the latency or its margins. From the
       plan's table and the two overlaps it is about 2,650 cycles at
       LANES = 4 (margin about 850) and about 3,300 at LANES = 2 (margin about
       200). With back-to-back hops, hop N+1's last sample is accepted about
       415 cycles after hop N completes and its first output leaves about
       2,650 or 3,300 cycles later.
     - medium
     - Open. The specification should give the derivation for both values
       of LANES.
     - test=workload (``hop_latency_cycles``, ``hop_cycles``)
     - not run yet
   * - C8
     - The interface does not say when a cut rx packet is counted in
       ``FRAMING_ERRORS``. If the count is made when the dropped rest ends,
       it crosses while the root clock may be off and races with a read of
       the register sent right behind it.
     - low
     - Open. The count should be made when the link is released, where the
       cut is known and the sweep keeps the core running.
     - test=reset_core (read of ``FRAMING_ERRORS`` behind the dropped rest)
     - not run yet
   * - C9
     - A write or read of length 0 to space 7, or at an address past the end
       of its space, is both rejected and "not an error" under the packet
       rules.
     - low
     - Open. The rejection checks should be stated to come first.
     - test=malformed
     - not run yet
   * - C10
     - A hub that holds ``tx_ready`` low until it has sent the next hop
       deadlocks. Hop N's 33 output words do not fit the 16-word tx FIFO, so
       hop N never completes and ``rx_ready`` stays low after 16 words.
     - low
     - Open. The interface should require ``tx_ready`` not to wait on
       ``rx_ready``.
     - test=stalls
     - not run yet
