Beamformer block: specification
===============================

The block is the binaural adaptive beamformer of the hearing-aid DSP, in
sky130_fd_sc_hd at 100 MHz. It takes four microphones (24-bit, 32 kHz) in
hops of 16 samples, splits each into 64 bands with a low-delay filterbank,
forms two fixed beams per band, cancels noise with two complex NLMS cancellers
driven by three blocking-matrix references, and returns one output stream per
ear. One packet port in each direction carries samples, configuration and read
responses on ``clk_audio``. The core runs on ``clk_core`` and gates its own
clock off between hops.

The same RTL, with other memory and clock-gate wrappers, is synthesized for
IHP SG13G2 at 110 MHz as the reference of the port. Ports, packets, registers
and memory maps are in the interface description (Beamformer interface); this
page gives the function, the arithmetic, the schedule and the implementation.

Function
--------

All arithmetic is integer and exactly defined, so that the reference model,
the RTL and both netlists agree bit for bit. The notation below is used
throughout.

* ``rnd(v, n)`` is ``(v + 2^(n-1)) >> n`` with an arithmetic shift, and ``v``
  when n is 0.
* ``satN(v)`` clamps v to the N-bit two's-complement range.
* A complex product ``a * b`` is ``(a.re b.re - a.im b.im, a.re b.im + a.im b.re)``
  in full precision; ``conj(a)`` negates the imaginary part. Operations on
  complex values act on each part.
* ``bitlen(v)`` is the position of the highest set bit plus one.

Analysis
~~~~~~~~

Hop h writes its 16 samples per microphone into the history rings (see the
memory maps). The analysis frame of microphone m is then its 256 latest
samples, oldest first: ``x_m[n] = hist_m[(16(h+1) + n) mod 256]``, n = 0 to 255.

The microphones are taken in pairs p = 0 (microphones 0, 1) and p = 1
(microphones 2, 3), the first as real part and the second as imaginary part of
one complex frame. The 256-tap analysis window is folded onto 128 points:

    a[n] = sat24(rnd(wa[n] x_2p[n] + wa[n+128] x_2p[n+128], 15))

    b[n] = sat24(rnd(wa[n] x_2p+1[n] + wa[n+128] x_2p+1[n+128], 15))

    z[n] = (a[n], b[n]), n = 0 to 127

The transform is a 128-point radix-2 decimation-in-time FFT, in place on a
frame buffer F of 128 complex 24-bit words. F[bitrev7(n)] = z[n] is loaded
first. Stage s runs from 0 to 6, with half = 2^s. For every group start g (a
multiple of 2 half) and every j below half, with i0 = g + j, i1 = i0 + half and
twiddle W = W^(j 2^(6-s)) from ``u_coef``:

    forward: t = (rnd(W.re Y.re - W.im Y.im, 15), rnd(W.re Y.im + W.im Y.re, 15)), Y = F[i1]

    forward: F[i0] = sat24(rnd(X + t, 1)), F[i1] = sat24(rnd(X - t, 1)), X = F[i0]

    inverse: t = (rnd(W.re Y.re + W.im Y.im, 15), rnd(W.re Y.im - W.im Y.re, 15))

    inverse: F[i0] = sat24(X + t), F[i1] = sat24(X - t)

The inverse uses conj(W) by changing the signs of the product terms, not by
negating W.im, so a twiddle word of 0x8000 is still multiplied correctly.

The butterflies of one stage are independent, so their order is free; every
butterfly of stage s must read the results of stage s - 1. After stage 6, Z[k]
= F[k] in natural order.

The pair is unpacked into two spectra, k = 0 to 63, with Zn = Z[(128 - k) mod 128]:

    X_2p[k] = sat16(rnd(Z[k].re + Zn.re, 9)), sat16(rnd(Z[k].im - Zn.im, 9))

    X_2p+1[k] = sat16(rnd(Z[k].im + Zn.im, 9)), sat16(rnd(Zn.re - Z[k].re, 9))

X_m[k] is written to ``u_spec`` word 64m + k.

Lanes
~~~~~

Each band b = 0 to 63 is processed alone by lane b mod LANES, from its
spectra X_m, its fixed-beam weights W_e,m and its steering vectors A_j. Hop h
uses history slot s = h mod 4.

Fixed beams, e = 0 (left) and 1 (right):

    D_e = sat24(rnd(sum over m of W_e,m X_m, 7))

Blocking-matrix references, j = 0 to 2:

    U_j = sat16(X_j+1 - rnd(A_j X_0, 15))

The reference history of each j holds four taps. The new U_j replaces the
oldest tap, in slot s. For this hop, u_j[0] = U_j and u_j[t] is the value in
slot (h - t) mod 4 for t = 1 to 3. The reference power is kept as a running
sum, exact in integers:

    P = (P + sum over j of |U_j|^2 - sum over j of |old slot s|^2) mod 2^38, |v|^2 = v.re^2 + v.im^2

Cancellers, with 24-bit weights H_e[j][t] from the lane banks:

    E_e = sat24(D_e - rnd(sum over j, t of H_e[j][t] u_j[t], 12))

Speech presence, from the band power of microphone 0 and the noise power N
of the band, with the registers' effective values (0 used as 1 where the
register table says so):

    S = X_0.re^2 + X_0.im^2

    I = 1 if 16 S > N x PRESENCE_RATIO, else 0

    p = p + ((I ? 256 - p : -p) >>> PRESENCE_SMOOTHING)

    c = min(p, NOISE_PMAX), d = S - N

    inc = ((256 - c) d) >>> (8 + NOISE_SMOOTHING), then inc = 1 if d > 0 and inc = 0

    N = max(N + inc, NOISE_FLOOR)

Here ``>>>`` is an arithmetic shift (rounding toward minus infinity), I and S
use the old N, and the noise update uses the new p. Because the smoothing
shift is at least 1, p stays between 0 and 255 once it has started there. The cap c keeps the weight of
the noise update at 256 - NOISE_PMAX or more, so a noise estimate at its floor
climbs to a steady band power in a few tens of hops instead of sticking there,
and the forced step of one LSB keeps it moving while S is above N.

Weight update, only when ``CONTROL`` bit 0 is set and the new p is below
``PRESENCE_FREEZE``:

    Q = P + REGULARIZATION, l = bitlen(Q), Qn = Q normalized to 24 bits (Q >> (l - 24), or Q << (24 - l))

    g = floor((STEP_SIZE << 24) / Qn), a 15-bit quotient

    F_e = rnd(g E_e, 15)

    sh = max(l - 13, 0)

    H_e[j][t] = sat24(H_e[j][t] + rnd(conj(u_j[t]) F_e, sh))

The quotient is the step size over the normalized power, and the shift sh
applies the power's exponent. Because Qn lies between 2^23 and 2^24, g is
below 2 x STEP_SIZE. With a regularization below 4,096 and no reference power,
sh is held at 0, which limits the step. The filter uses the weights from
before the update. Weights, history slot s, N, p and P are written back, the weights also
while adaptation is frozen.

The lane's outputs are E_L = E_0 and E_R = E_1.

Synthesis
~~~~~~~~~

The two ear spectra share one inverse transform. For k = 1 to 63:

    F[bitrev7(k)] = sat24((E_L.re - E_R.im, E_L.im + E_R.re))

    F[bitrev7(128 - k)] = sat24((E_L.re + E_R.im, E_R.re - E_L.im))

and F[0] = (E_L[0].re, E_R[0].re), F[bitrev7(64)] = 0. After the inverse
transform, y_L[n] = F[n].re and y_R[n] = F[n].im, n = 0 to 127, and with the
128-tap synthesis window:

    v_e[n] = rnd(ws[n] y_e[n], 15)

With the overlap-add buffer O_e of hop h (see the memory maps):

    out_e[n] = sat24(O_e[n] + v_e[n]), n = 0 to 15, then O_e[n] = 0

    O_e[n] = sat24(O_e[n] + v_e[n]), n = 16 to 127

The 32 output samples out_e[n] are sent in the output packet, in the order
out_0[0], out_1[0], out_0[1], and so on. Slot n of hop h is word
128e + ((16h + n) mod 128), so the zeroed words become the tail of the next
hop's buffer.

Hop schedule
------------

A hop runs its phases in order on one engine, with two overlaps. The window
of the second pair runs inside the first pair's unpack, writing each frame
word just after the unpack has read it. The lanes start on band b as soon as
the second pair's unpack has written X_2[b] and X_3[b], and the lanes'
outputs are packed into the frame buffer as they arrive, so the inverse
transform can start as soon as the last band is in. The pack writes
F[bitrev7(k)] and F[bitrev7(128 - k)], which the second pair's unpack may
still have to read (band 2 writes F[32] and F[63], read at k = 32 and
k = 63). So the filterbank refuses pack writes until that unpack has
finished, and the bands that finish earlier wait in the lanes' output
registers and the dispatcher.

Every phase has a fixed length whatever the data. The table gives the
latency, from the last sample accepted on ``rx`` to the first output sample
accepted on ``tx``, in ``clk_core`` cycles. The counts of the filterbank
phases follow from the RTL (128 window steps, 448 butterflies, 2 + 128 unpack
steps, 256 overlap-add steps). The lane phase and the crossings were read
from workload runs of the testbench on the RTL of the release, the second
with LANES set to 4 in the top.

==============================================  ===========  ===========  ==========================================
Phase                                           LANES = 2    LANES = 4    Note
==============================================  ===========  ===========  ==========================================
last sample through the receive FIFO            5            5            synchronizer, sample write, hop start
analysis window, first pair                     129          129          one start cycle and 128 fold points
forward transform, first pair                   448          448          one butterfly a cycle
first unpack, with the second pair's window     130          130          two cycles for the last butterflies
forward transform, second pair                  448          448
second unpack, until a lane takes band 0        15           15           the dispatcher's four-cycle fetch
lanes, to the last band packed                  1,323        697          32 or 16 bands a lane, 40 cycles a band
to the inverse transform                        4            4            pack of the last band
inverse transform                               448          448
overlap-add, to the first output sample         12           12           ear 0 of slot 0 into the packet builder
output header and first sample to ``tx``        49           49           transmit FIFO, synchronizer, handshake
latency, worst hop of the workload run          3,012        2,385
margin to 3,500                                 488 (14%)    1,115 (32%)
``HOP_CYCLES``                                  3,209        2,583
==============================================  ===========  ===========  ==========================================

The phase rows are those of a typical hop. The two crossings between the
clocks move by a few cycles with the phase of the clocks (the output crossing
took 41 to 50 cycles), so the worst hop of the run is one cycle over their
sum at LANES = 2. The lane phase is 33
band periods of 40 cycles at LANES = 2 (one front period per band and the last
band's back period), and 17 at LANES = 4, plus the dispatcher's start of the
later lanes. ``HOP_CYCLES`` runs from the hop's start to the end of the
filterbank's work, which at either value of LANES is the overlap-add's last
write, 7 cycles after its last step: 3,209 = 1 + 128 + 448 + 130 + 448 + 130 +
1,212 (pack) + 448 + 257 + 7 at LANES = 2, with 586 cycles of pack at
LANES = 4. The testbench checks ``HOP_CYCLES`` against these counts after
every case run with ``tx_ready`` high. The release run will confirm the
figures for LANES = 2.

With hops sent back to back, the next hop's header and first 15 samples wait
in the receive FIFO while a hop runs. The command unit takes the header in
the cycle after the hop completes, and the other 49 words arrive at one word
per ``clk_audio`` cycle (8.14 core cycles). So the next hop starts about 428
cycles after the last one completed, with the FIFO nearly empty, and its
latency is the sum above. A hop then takes 3,637 or 3,638 cycles at
LANES = 2 and 3,011 or 3,012 at LANES = 4. The host must not hold
``tx_ready`` low until it can send the next hop: the 33-word output packet
does not fit the 16-word transmit FIFO, so that hop would never complete.

A new hop starts only when the previous one is complete: its overlap-add has
finished and each of its output words is in the transmit FIFO or was dropped by
a link reset. The command unit takes no packet out of the receive FIFO before
that. With ``tx_ready`` low the filterbank waits in its last phase until the
packet builder has taken all 32 samples, and ``HOP_CYCLES`` grows by the
wait.

Clocks and clock gating
-----------------------

========== ========== ============================ =============================================
Clock      Port       Period                       Logic
========== ========== ============================ =============================================
clk_core   clk_core   10.0 ns (40 ns in test)      engine, lanes, command unit, FIFO core sides
clk_audio  clk_audio  81.38 ns (40 ns in test)     packet port, FIFO audio sides
========== ========== ============================ =============================================

The two clocks are asynchronous. One root clock gate stops the core between
hops; below it, one gate each serves the filterbank engine, each lane and the
command unit. The root gate's enable, the reset synchronizers and the read side
of the receive FIFO run on the free clock, so that a word arriving in the FIFO
starts the core. The write side of the transmit FIFO runs on the command
unit's clock. The root gate opens while the FIFO holds a word, a hop or
packet is in progress, the sweep runs, output is pending or a cut event
arrives. Every gate is open while the core's own reset is asserted. While
only the core's link reset is asserted, the root and command-unit gates are
open (the link reset clears ``link_ready``, which holds them), because the
transmit FIFO's write pointer clears on that clock's edges. The engine and
lane gates then follow their own work. Clock gates are the only cells
instantiated by hand, through the ``clock_gate`` wrapper. On sky130 the
memory wrapper also gates each macro port's clock, and the enable flip-flops
of the synthesized netlist are banked behind gates of their own
(Beamformer power and clock gating).

Resets and the link
-------------------

Each domain has two reset synchronizers (asynchronous assertion, release on
the domain's own clock after two flip-flops). The own reset follows the
domain's pin, the core's only once the audio side has seen it (below), and
resets the domain's datapath. The link reset of a domain is asserted
while its own reset is asserted or while the other domain's reset, brought
through a two-stage synchronizer on this domain's clock, is asserted. So the
other domain's reset reaches this domain only on this domain's clock edges,
in assertion as well as release. The audio side takes the ``rst_core_n``
pin, and the core side takes the audio side's link reset, so the core side
is always released last.

The core's reset waits for the audio side. Its request, which drives the
core's own and link reset synchronizers, is asserted only while
``rst_core_n`` and the audio link reset are both low. After ``rst_core_n``
falls, the audio link reset asserts just after the second or third
``clk_audio`` edge and clears ``rx_ready``, and the core's reset begins at
that moment. Until then the core runs on, so ``rx`` takes no word at an edge
at which the logic behind it is in reset. Had ``rx_ready`` fallen straight
from the pin, the host and the port could disagree on whether a word was
taken at an edge near the fall, and the port would lose the framing. The
words taken at the fall count in the port's framing like any others. The
core may read them before its reset begins, and the reset undoes what they
did, except a response or output packet that has started on ``tx``, which is
padded. A packet that they complete is not cut and not counted. With both
pins low, the audio link reset is already asserted and the core resets at
once. In the test modes the pin alone resets the core.

The link reset clears the port qualifiers and, in the core, the command
unit's parser and ``link_ready``. The read pipeline, the packet builder and
its drop state follow the core's own reset, so that a hop in progress can
finish while its output is dropped. A FIFO side clears its pointers only while
its own link reset is asserted and the other side's link reset, brought back
through a synchronizer, is asserted too. Otherwise one side could see the
other's pointer jump to 0 a cycle before it sees the reset, and pop a stale
word (an rx word written into a memory that an audio reset must keep, or a tx
word sent as a header). The pointer registers therefore have no asynchronous
reset. ``rx_ready``
rises only when the audio link reset is released and a synchronized flag from
the core says that its link reset is released and the sweep has ended.

``packet_port`` tracks packet boundaries with word counters that only the
audio own reset clears. When the audio link reset is asserted by the core's
reset alone, and an rx or tx packet was cut, the port drops the rest of the
rx packet when the link is released, and pads the cut tx packet with zero
words to its stated length. A tx word already offered when the reset arrives
stays on ``tx`` until it is taken, and the padding starts after it. Each cut
packet counts once in ``FRAMING_ERRORS``: an rx packet whose remaining words
are dropped, and a tx packet of which some word was not yet taken when the
reset reached the port. A packet cut by an earlier core reset is not counted
again by a later one, unless the later reset comes before the earlier count
has been passed. The rest of a cut rx packet is taken and dropped once
``rx_ready`` rises again. The count is passed at the link's
release, through a synchronizer on the free core clock, while the sweep keeps
the core clocked, so a read of ``FRAMING_ERRORS`` after the reset sees it.

While the core link reset is asserted, the core drops every word it would
write to the transmit FIFO, so a hop completes normally. An output or
response packet that lost a word this way is dropped from that word to its
end.

The minimum reset length is 8 ``clk_audio`` cycles (651 ns) for either
pin, with both clocks running. A core reset must last until the audio side
has seen it, which takes up to three ``clk_audio`` cycles (two synchronizer
stages and one of asynchrony), since the core's own reset begins only then.
A shorter one could end unseen, or be seen by the audio side only after the
pin has risen, and the core would then be reset in its link alone or not at
all. An
audio reset clears the port at once, and its link reset holds for at least
six ``clk_audio`` edges after the release (two for the own synchronizer, two
to read the core's reset again, two for the link synchronizer), which the
core sees however short the pulse was. Once both link resets are asserted,
the core's holds until the audio side's has been released, and the audio
side's holds at least four ``clk_audio`` edges past the release of
``rst_core_n``. So both FIFO clears complete whatever the pin's length.
Eight cycles are more than twice what a core reset needs, and the testbench
applies resets of exactly that length.

After the release, ``rx_ready`` rises when both link resets are released and
the sweep has ended. For an audio reset alone that is about 10 ``clk_audio``
cycles: six edges until the audio link reset is released, a few core cycles
for the core's link reset and ``link_ready``, and three edges through the
port's synchronizer and ``rx_ready``. For a core reset it is the sweep (2 to
3 cycles of the own synchronizer, 512 cycles and 3 cycles of flags, about 518
``clk_core`` cycles), then 3 or 4 ``clk_audio`` cycles.

Ports and modes
---------------

The packet ports are timed against the audio hub's registers, on
``clk_audio``, from the mean clock arrival at the block's port registers. The
hub's budgets leave 44.8 ns of the 81.38 ns period for an input path inside
the block and 48.8 ns for an output path. The scan ports are not part of the
hub's interface. In function they are idle but stay timed, at a fifth of the
core period for chains 0 to 14 and of the audio period for chain 15, so that
no endpoint is left unconstrained. In shift and capture the tester drives and
strobes every port 8 ns (a fifth of the 40 ns test period) from its clock.

==========================  =====  ==========  ===========  ===========
Ports                       Mode   Clock       Input (ns)   Output (ns)
==========================  =====  ==========  ===========  ===========
``rx_*``, ``tx_*``          func   clk_audio   0 to 36.6    0 to 32.6
``scan_*[0-14]``            func   clk_core    0 to 2.0     0 to 2.0
``scan_*[15]``              func   clk_audio   0 to 16.0    0 to 16.0
every port                  test   own clock   0 to 8.0     0 to 8.0
==========================  =====  ==========  ===========  ===========

Every input is driven by ``sky130_fd_sc_hd__buf_4``, a middle-sized repeater
of the kit, which gives the slew of a chip-level net reaching the block
through repeaters. The clock ports are driven by ``sky130_fd_sc_hd__clkbuf_8``,
the largest clock buffer of drive 8 or less, as the end of the chip's clock
distribution. Every output drives 20 fF, the input of a chip-level repeater
(about 2.4 fF) and some 100 um of wire to it (about 17 fF). The reset pins are
asynchronous and bounded only by their paths to the reset synchronizers.

Size
----

The first synthesis of the whole design, with every register kept, gave
133,593 cells (27,705 registers) at LANES = 4 and 82,040 cells (18,897
registers) at LANES = 2. Two lanes come nearer the planned 90,000 cells, so
the block is built with LANES = 2, 32 bands and four banks a lane. One lane
is about 25,800 cells, above the plan's 15,000, mostly because of its two
complex multiply-accumulate units, the 24-word weight cache and the reference
taps held in flip-flops. The filterbank is about 24,700 cells, of which the
frame buffer is 6,144 flip-flops.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6cf027b, whose change (the host reads' data
registered beside each macro) was the last that a report called for: the
closure runs after it (``runs/closure.rst``) met setup at sign-off's slow
corner by layout changes alone. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. At the freeze:

==============================  ==============================================
Figure                          Value
==============================  ==============================================
synthesized cells               80,724 (19,522 registers), LANES = 2
synthesized cell area           1,003,084.5 um2 (without the macros)
macro area                      14 x 683.10 x 416.54 um = 3,983,538.6 um2
core outline at 58% start       3,372.72 x 2,551.36 um (aspect 1.322)
die outline                     3,392.96 x 2,573.12 um (8.73 mm2)
==============================  ==============================================

The figures are those of ``make synth`` and of the floorplan stage on that
netlist (``build/synth/results.txt`` and ``1_floorplan.log``).

One RTL change followed the freeze. The scan shift check showed the macro
selects following the shifted state, so a shift wrote the memories at random
(design review, row D6). The memory wrapper now deselects both ports while
``scan_en`` is high, which adds 191 cells (80,915 cells of 1,008,235.7 um2).
The floorplan holds the frozen core height (``CORE_HEIGHT``), so the outline
above stands, at 58.01% starting utilization.

Modes
-----

=======  =========  =======  ====================================================
Mode     test_mode  scan_en  Use
=======  =========  =======  ====================================================
func     0          0        function
shift    1          1        scan shift at 25 MHz on both clock ports
capture  1          0        scan capture at 25 MHz
=======  =========  =======  ====================================================

``test_mode`` bypasses the reset synchronizers (the pins reset directly) and
``scan_en`` drives every clock gate's test enable. ``scan_en`` also holds
every macro deselected on both ports (the wrapper's ``hold`` input), because
the selects come from flops that the shift fills with test data, which would
otherwise write the memories at random and meet read and write on one
address. Sixteen chains are inserted
after the floorplan: chain 15 holds the audio domain and chains 0 to 14 the
core domain.

Units
-----

==============  ===================================================================  ==========================
Module          Job                                                                  Clock
==============  ===================================================================  ==========================
beamformer      top: resets, clock gates, macros and their port selection            both
packet_port     rx and tx handshakes, packet framing, cut-packet drop and padding    clk_audio
async_fifo      16-word FIFO between the clocks, Gray pointers                       both
sync_cell       two-stage synchronizer                                               receiving clock
reset_sync      asynchronous assertion, synchronous release                          own clock
command_unit    parser, sample writes, register and memory access, sweep, builder    core (gated)
config_regs     registers and counters                                               core (root)
hop_control     hop phases, completion, hop counter, clock-gate enables              core (root)
filterbank      windows, forward and inverse FFT, unpack, pack, overlap-add          core (engine gate)
lane_dispatch   band fetch from u_spec, u_fbw, u_ola; lane outputs to the pack       core (root)
lane            beams, references, cancellers, presence, divider, weight update      core (lane gate)
divider         restoring digit-recurrence divider, RADIX 2 or 4                     in lane
cmac            24x16 complex multiply-accumulate, 3 stages                          in users
sram_512x32     kit wrapper of the 512x32 1RW+1R macro                               in users
clock_gate      kit wrapper of the clock-gate cell                                   -
==============  ===================================================================  ==========================

Memory ports
~~~~~~~~~~~~

``sram_512x32`` has one clock, the ``hold`` and ``clocks_on`` inputs and two
ports. ``clocks_on`` (the inverted synchronized core reset) keeps the sky130
wrapper's port clocks running, and the IHP wrapper does not read it. Port 0 reads or writes
(``p0_en``, ``p0_we``, ``p0_addr[8:0]``, ``p0_wdata[31:0]``, ``p0_rdata[31:0]``),
port 1 reads (``p1_en``, ``p1_addr[8:0]``, ``p1_rdata[31:0]``). Read data is
valid exactly in the cycle after the request and must not be used in any
other cycle. No cycle may read an address on one port that the other port
writes, because the two kits' macros resolve that differently.

Every macro port has one user at a time. While no hop runs, the command unit
drives port 0 of every macro (sample writes, register-space packets and the
sweep); during a hop the units below drive them. The top gives the command
unit's address and data to port 0 whenever its enable is high, and on
``u_ola`` port 1 the dispatcher's address wins over the filterbank's. Neither
priority is ever used, because the two users are never enabled in one cycle.

========== ===================================== ==========================================
Macro      Port 0 during a hop                   Port 1 during a hop
========== ===================================== ==========================================
u_hist0/1  filterbank (window reads, tap n)      filterbank (window reads, tap n + 128)
u_coef     filterbank (windows and twiddles)     not used
u_spec     filterbank (unpack writes)            lane_dispatch (spectrum reads)
u_fbw      lane_dispatch (weights of mic 0, 2)   lane_dispatch (weights of mic 1, 3)
u_ola      filterbank (overlap-add writes)       lane_dispatch (steering reads), then
                                                 filterbank (overlap-add reads)
lane banks lane (writes of the back band)        lane (reads of the front band)
========== ===================================== ==========================================

A read and a write of one address never meet on the two ports of a macro:

* ``u_hist0/1``, ``u_coef`` and ``u_fbw`` are only read during a hop. Their
  two ports read different words (taps n and n + 128, or odd and even
  microphones), and the command unit writes them only between hops. The last
  sample of a hop is written three cycles before the window's first read.
* ``u_spec``: the dispatcher reads band b only after ``bands_ready`` counts
  it, which is two cycles after the unpack wrote X_3[b]. The writes that
  follow are for later bands.
* ``u_ola``: the steering reads (words 256 to 447) end before the pack
  finishes, and the overlap-add starts after the inverse transform. The
  overlap-add reads each slot once, in order, and writes it six cycles
  later, so a write never meets a read of its own word.
* Lane banks: in one band period port 1 reads band q (the front band) and port
  0 writes band q - LANES (the back band) of the same lane. Their rows differ,
  and a hop's bands never overlap the next hop's. The host uses port 0 only
  between hops, so the lane and the host never meet either.
