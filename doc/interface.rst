Beamformer interface
====================

The block is seen from outside through two packet ports on ``clk_audio``, two
clocks, two resets and the scan pins. Everything the host does goes through
packets: it sends hop samples, writes and reads registers and memories, and
gets back output samples and read responses. This page gives what a testbench
needs to check the block from its pins.

Ports
-----

===============  =========  =====  =============  ==========  ==================================================
Port             Direction  Width  Clock          Reset       Function
===============  =========  =====  =============  ==========  ==================================================
``clk_core``     in         1      (clock)        -           core clock, 100 MHz
``clk_audio``    in         1      (clock)        -           packet clock, 12.288 MHz, asynchronous to the core
``rst_core_n``   in         1      asynchronous   -           core reset, active low
``rst_audio_n``  in         1      asynchronous   -           audio reset, active low
``rx_valid``     in         1      ``clk_audio``  -           host has a word on ``rx_data``
``rx_ready``     out        1      ``clk_audio``  0           block takes the word
``rx_data``      in         32     ``clk_audio``  -           packet word to the block
``tx_valid``     out        1      ``clk_audio``  0           block has a word on ``tx_data``
``tx_ready``     in         1      ``clk_audio``  -           host takes the word
``tx_data``      out        32     ``clk_audio``  0           packet word from the block
``test_mode``    in         1      static         -           0 in function, 1 in scan shift and capture
``scan_en``      in         1      test clocks    -           1 in scan shift
``scan_in``      in         16     test clocks    -           scan chain inputs
``scan_out``     out        16     test clocks    0           scan chain outputs (tied low in the RTL)
===============  =========  =====  =============  ==========  ==================================================

The reset column gives the value of an output while its reset is asserted.
``rx_ready`` falls at once with ``rst_audio_n``. After ``rst_core_n`` falls,
``rx_ready`` stays high through the second or third ``clk_audio`` edge, and a
word may be taken at each of these edges. The core's reset begins just after
the edge at which ``rx_ready`` falls, so no word is taken while the logic
behind ``rx`` is in reset (see Resets). ``rx_ready`` stays low until both
resets have been released. ``tx_valid`` and ``tx_data`` are cleared by
``rst_audio_n`` only. A core reset alone leaves a word that is already on offer until the
host takes it.

A word moves on a rising edge of ``clk_audio`` at which both ``valid`` and
``ready`` are high. ``rx_ready``, ``tx_valid`` and ``tx_data`` come straight
from registers. Once ``tx_valid`` is high it stays high, with ``tx_data``
unchanged, until the word is taken or ``rst_audio_n`` is asserted. The host
may raise and drop ``rx_valid`` at any time, and the block may drop
``rx_ready`` at any time. ``test_mode`` and ``scan_en`` are held low
in function. While ``scan_en`` is high every memory is deselected on both
ports, so a scan shift leaves the memories' contents as they were.

Packets
-------

Every packet starts with a header word. Its length field always gives the
number of payload words that follow the header, except in a read request,
which has no payload. Both ends track packet boundaries from this field alone.

==========  =======  ==============================================================
Bits        Field    Meaning
==========  =======  ==============================================================
[31:28]     kind     packet kind, table below
[27:24]     space    register space or memory, table under Address spaces
[23:15]     address  first word address in the space
[14:8]      (none)   ignored on receive, 0 on transmit
[7:0]       length   payload words (a read request: words to read)
==========  =======  ==============================================================

====  ==========  =========  ======================================================
Kind  Name        Direction  Payload
====  ==========  =========  ======================================================
1     hop         rx         64 samples, sample-major: word 4s+m is microphone m, sample s; space and address ignored
2     write       rx         ``length`` words, written to ``address``, ``address`` + 1, ...
3     read        rx         none; asks for ``length`` words from ``address``
8     output      tx         32 samples, sample-major: word 2s+e is ear e (0 left, 1 right)
9     response    tx         ``length`` words read from ``space``, ``address``
====  ==========  =========  ======================================================

Samples are 24-bit two's complement in bits [23:0]. On receive bits [31:24]
are ignored; on transmit they repeat bit 23. Microphones 0 and 1 are the near
ear (0 front, 1 rear) and 2 and 3 come over the ear-to-ear link. An output
header has space 0, the hop number modulo 512 in its address field (the value
of ``HOP_COUNT`` before the hop completes) and length 32. A response header
repeats the request's space, address and length.

The reject checks come first. A packet is rejected when its kind is not 1,
2 or 3, when a hop has a length other than 64, or when a write or read names
an unused space or runs past the end of its space (``address + length``
above the space's size). A rejected packet's payload, ``length`` words, is
read and dropped (a read request has none), a rejected read gets no
response, and ``PACKET_ERRORS`` counts one. ``PACKET_ERRORS`` counts a
rejected packet when the core takes its header. A write of length 0 that passes
these checks does nothing, and such a read of length 0 gets a response
header of length 0. Neither is an error.

Order
~~~~~

Packets are executed one at a time in arrival order, and ``tx`` carries
output and response packets in the same order. A hop starts as soon as its
last sample is written to the history. From then on the block takes
no word out of its receive FIFO until the hop is complete, that is, until its
overlap-add has finished and each word of its output packet is in the
transmit FIFO (or was dropped by a link reset, see Resets). The next packet's
header is taken in the cycle after that. So a write or a read that arrives
during a hop takes effect after that hop, and before the next hop starts. A
write never changes a value that the current hop uses, and a read after a
write to the same address returns the written value. Two writes to one
address in one packet, or in two packets, leave the later value. A read of
``u_hist*``, ``u_spec`` or a lane bank returns what the last hop left there.

This order relies on rx words reaching the core several core cycles apart,
which the specified clocks give (8.14 ``clk_core`` cycles a word). In the
cycle between the write of a hop's last sample and the start of that hop,
the command unit still sees no hop running. With a ``clk_core`` less than
about three times ``clk_audio``, the next packet's header could be taken in
that cycle, and that packet would then run beside the hop.

While a hop is processed, the receive FIFO (16 words) fills and then holds
``rx_ready`` low. A hop's last sample is therefore accepted at most 16 words
before its processing starts.

Latency
~~~~~~~

The first output sample of a hop (word 1 of its output packet) is accepted on
``tx`` within 3,500 ``clk_core`` cycles of the hop's last sample being accepted
on ``rx``, provided ``tx_ready`` is high while the block holds that packet.
This holds for hops sent back to back. The release takes 3,012 cycles at most
(LANES = 2, testbench run ``+test=workload``, 24 back-to-back hops), which
leaves 488 cycles (14%). The specification (Hop schedule) derives the figure.
The host must take tx words without waiting for ``rx_ready``, because an
output packet (33 words) does not fit the 16-word transmit FIFO, so a hop
whose output is held back never completes.

Address spaces
--------------

=======  =====================  =====  ==============================================
Space    Target                 Words  Notes
=======  =====================  =====  ==============================================
0        registers              16     table under Registers
1        ``u_hist0``            512    microphones 0 (0-255) and 2 (256-511)
2        ``u_hist1``            512    microphones 1 (0-255) and 3 (256-511)
3        ``u_coef``             512    windows and twiddles
4        ``u_spec``             512    analysis spectra
5        ``u_fbw``              512    fixed-beam weights
6        ``u_ola``              512    overlap-add buffer and steering vectors
7        (unused)               -      rejected
8-15     lane banks             512    bank number n = space - 8, see Lane banks
=======  =====================  =====  ==============================================

Memories hold whole 32-bit words, and a read returns the word last written.
Fields that the datapath reads narrower than 32 bits are listed below. Bits
above a field are kept until a hop rewrites the word: every hop rewrites each
lane's weights, history slot, N, p and P words with the sign repeated above a
weight and zeros above p and P[37:32]. Powers, N, ``NOISE_FLOOR`` and
``REGULARIZATION`` are unsigned; p is a 9-bit unsigned field (a host value
above 255 is used as written). The memories' contents after a core reset
are given under Resets.

Registers
~~~~~~~~~

=======  ======================  ======  ============  ============  ==============================================
Address  Name                    Bits    Access        Reset         Function
=======  ======================  ======  ============  ============  ==============================================
0x0      ``ID``                  [31:0]  read only     0x4246_0201   0x4246_0001 with LANES in bits [11:8]
0x1      ``CONTROL``             [0]     read/write    1             adaptation enable
0x2      ``STEP_SIZE``           [13:0]  read/write    0x1000        NLMS step, unsigned, 14 fraction bits
0x3      ``REGULARIZATION``      [31:0]  read/write    0x10000       added to the reference power; 0 acts as 1
0x4      ``PRESENCE_RATIO``      [7:0]   read/write    0x40          speech threshold on band power over noise, 4 fraction bits
0x5      ``PRESENCE_FREEZE``     [7:0]   read/write    0x80          adaptation stops at this presence probability (/256)
0x6      ``PRESENCE_SMOOTHING``  [2:0]   read/write    2             smoothing shift of the probability; 0 acts as 1
0x7      ``NOISE_SMOOTHING``     [3:0]   read/write    3             smoothing shift of the noise power
0x8      ``NOISE_FLOOR``         [31:0]  read/write    1             least noise power; 0 acts as 1
0x9      ``NOISE_PMAX``          [7:0]   read/write    0xC0          cap on the probability in the noise update (/256)
0xA      ``HOP_COUNT``           [31:0]  read only     0             hops completed since the core reset, wraps at 2^32
0xB      ``HOP_CYCLES``          [15:0]  read only     0             core cycles of the last hop, see below
0xC      ``PACKET_ERRORS``       [15:0]  write clears  0             rejected packets
0xD      ``FRAMING_ERRORS``      [15:0]  write clears  0             packets cut by a reset (see Resets)
0xE-0xF  (none)                  -       -             0             read 0, writes ignored
=======  ======================  ======  ============  ============  ==============================================

The ``ID`` reset value is that of the release (LANES = 2). Unused bits read 0
and writes to them are ignored. A register whose 0 acts as 1 reads back the 0
that was written. Writes to read-only registers are ignored. A
write of any value clears a counter. The counters stop at 0xFFFF. A write to a
counter in the cycle in which it counts leaves 0, and that count is lost. Two
cut packets that reach the core in one cycle add 2 to ``FRAMING_ERRORS``. All
registers are in the core domain and return to their reset values on a core
reset only. The settings take effect at the next hop, since no packet is
executed during a hop. ``make check-interface`` holds the names, directions
and widths of the port table, and the addresses, names, bits, access and
reset values of the register table, to the RTL.

``HOP_CYCLES`` counts core cycles from a hop's start to the end of its
filterbank work. That end is reached when the overlap-add has drained and the
packet builder has taken all 32 output samples. With ``tx_ready`` high the
overlap-add ends last, and the count is the same for every hop: 3,209 in the
release (LANES = 2) and 2,583 with LANES = 4. When ``tx_ready`` holds the
output back, the hop waits for its samples and the count grows. It stops at
0xFFFF and keeps its value until the next hop ends or a core reset.

Memory maps
~~~~~~~~~~~

Complex 16-bit values are packed with the real part in [15:0] and the
imaginary part in [31:16]. Q1.15 coefficients are signed with 15 fraction
bits. Band k runs from 0 to 63; band k covers frequency k x 250 Hz.

``u_hist0`` and ``u_hist1`` hold 256 samples of each microphone as a ring.
Sample s (0-15) of hop h of microphone m is at base + ((16h + s) mod 256),
with base 0 for microphones 0 and 1 and 256 for microphones 2 and 3, in
``u_hist0`` for microphones 0 and 2 and in ``u_hist1`` for 1 and 3. Bits
[23:0] hold the sample and [31:24] repeat bit 23.

``u_coef``:

=========  ======================================================================
Address    Contents
=========  ======================================================================
0-127      analysis window: word n holds wa[n] in [15:0] and wa[n+128] in [31:16]
128-191    synthesis window: word 128+n holds ws[n] in [15:0] and ws[n+64] in [31:16]
192-255    twiddles: word 192+k holds W^k, cos(2 pi k/128) in [15:0], -sin(2 pi k/128) in [31:16]
256-511    not used
=========  ======================================================================

Windows and twiddles are Q1.15, each round(32767 x value), so W^0 is
0x0000_7FFF. The host loads them after every core reset.

``u_spec``: word 64m + k holds the spectrum X_m[k] of microphone m (0-3), as
complex 16-bit. Words 256-511 are not used.

``u_fbw``: word 256e + 64m + k holds the fixed-beam weight W_e,m[k] of ear e
(0 left, 1 right) and microphone m, as complex Q1.15.

``u_ola``:

=========  ======================================================================
Address    Contents
=========  ======================================================================
0-255      overlap-add buffer: word 128e + ((16h + n) mod 128) holds O_e[n] (24-bit, sign repeated)
256-447    steering vectors: word 256 + 64j + k holds A_j[k] (complex Q1.15), j = 0-2
448-511    not used
=========  ======================================================================

Lane banks
~~~~~~~~~~

Band b is served by lane b mod LANES as its local band q = b div LANES. Each
lane has 64/LANES bands and (64/LANES)/16 pairs of banks, so the eight lane
banks are spaces 8-15 at either value of LANES. With LANES = 4, bank number n
is lane n div 2, and its real bank (``u_bank_re``) if n is even, else its
imaginary bank (``u_bank_im``). With LANES = 2, bank number n is lane n div 4,
pair (n div 2) mod 2 (bands q = 16 x pair to 16 x pair + 15), real bank if n
is even. Inside a pair, r = q mod 16:

=========  =================================================================================
Address    Contents (real bank / imaginary bank)
=========  =================================================================================
0-383      weight H_e[j][t] at 24r + 12e + 4j + t: its real / imaginary part, 24-bit, sign repeated
384-479    reference history at 384 + 6r + 2j + (slot mod 2): slots 0 and 1 / slots 2 and 3, complex 16-bit
480-511    state at 480 + 2r: noise power N (32-bit) / reference power P[31:0]
           and at 481 + 2r: presence probability p (9-bit) / P[37:32]
=========  =================================================================================

Here e is the ear, j the reference (0-2) and t the tap (0 newest). The
history of reference j for hop h is written to slot h mod 4, so tap t of hop h
is in slot (h - t) mod 4.

Resets
------

``rst_core_n`` and ``rst_audio_n`` are asynchronous and may be released at
any time and in either order. ``rst_audio_n`` resets the audio side at once.
``rst_core_n`` resets the core once the audio side has seen it, just after
the second or third ``clk_audio`` edge that follows the fall, or at once while
``rst_audio_n`` is low. Each must stay low for at least 8 ``clk_audio``
cycles (651 ns) while both clocks run. The specification
(Resets and the link) gives the reason. Each reset alone has this effect:

================================  ==================================================  ==================================================
                                  core reset alone                                    audio reset alone
================================  ==================================================  ==================================================
registers and counters            reset values                                        kept
memories                          cleared by a 512-cycle sweep after the release       kept
weights, history, ``HOP_COUNT``   cleared                                             kept
hop in progress                   abandoned, its output packet lost, or padded if     finished, its output packet dropped from the
                                  it has started on tx                                first word lost on
hop packet being received         rest of the packet dropped                          samples already written stay, the hop does not
                                                                                      run, and the next hop packet overwrites them
write packet being received       rest of the packet dropped                          words already written stay, the rest is lost
read being answered               response lost, or padded if it has started on tx    response cut, the rest is never sent
rx framing                        the cut packet's remaining words are taken and      restarts: the next word is a header
                                  dropped
tx framing                        the cut packet is padded to its length with zero    restarts: the next word sent is a header
                                  words
both FIFOs                        emptied                                             emptied
``FRAMING_ERRORS``                cleared, then counts the cut rx and tx packets      kept, counts nothing
``rx_ready``                      falls after the second or third ``clk_audio``       falls at once, rises about 10 ``clk_audio``
                                  edge after the fall, when the core's reset          cycles after the release
                                  begins, rises about 518 ``clk_core`` cycles and 4
                                  ``clk_audio`` cycles after the release
``tx_valid``                      no new word until the audio side is released; a     falls at once, no word until the release
                                  word already on offer stays until taken
================================  ==================================================  ==================================================

Both resets together act as a core reset, except that framing restarts at
both ends and ``FRAMING_ERRORS`` counts nothing. Two resets act together when
both pins are low at one time, in either order. An audio reset that begins
less than 11 ``clk_audio`` cycles after the release of ``rst_core_n`` may also
clear that reset's count. Packets that were wholly in a FIFO when the core's
reset began are neither executed nor counted. After a core reset the host must
load windows, twiddles, fixed-beam weights and steering vectors again. Every
memory word then reads 0, except the noise-power words of the lane banks,
which the sweep sets to the reset value of ``NOISE_FLOOR`` (1).

A core reset reaches the audio side through a two-stage synchronizer, so
``rx`` can take a word at each of the first two or three ``clk_audio`` edges
after ``rst_core_n`` falls. The core's reset begins just after the edge at
which ``rx_ready`` falls, and until then the core runs on and may read these
words. Its reset then undoes whatever they did, except a response or output
packet that has started on ``tx``, which is padded like any cut tx packet.
These words count as taken in the framing of the packet that the reset cuts,
whose remaining words are taken and dropped after the release. A packet that
they complete is not cut and not counted. A tx word already on offer when the reset
reaches the port stays on ``tx`` until it is taken, and the padding follows
it once the audio side's link reset is released. A tx packet counts as cut if
any of its words, its header included, was not yet taken when the reset
reached the port.

An audio reset clears the port at once and reaches the core through a
synchronizer. The core finishes a hop in progress and drops each word it would
write to the transmit FIFO while its link reset is asserted. The output header
is written with the hop's first output sample. An output or
response packet that lost a word this way is dropped from that word to its
end, and a packet is never resumed after a reset: the next header starts a
new packet.

The first word may be offered in the first ``clk_audio`` cycle after a reset
is released. It is taken once ``rx_ready`` rises. The times in the table come
from the RTL's synchronizer depths and the sweep. A host or testbench may
count on at most 20 ``clk_audio`` cycles after an audio reset and 660
``clk_core`` cycles plus 20 ``clk_audio`` cycles after a core reset. With
both resets the later of the two applies. A ``FRAMING_ERRORS`` count is made
before ``rx_ready`` rises, so a read sent after the reset sees it.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
memory word, memory port or packet path. Every case not listed has a single
user.

==========================================  ==========================================================================
Requests                                    Outcome
==========================================  ==========================================================================
host write and the engine's own write to    cannot meet: packets are executed only between hops, and the engine,
one memory word or register                 the dispatcher and the lanes write only during a hop
host read or write during a hop             waits in the receive FIFO until the hop is complete (see Order)
configuration write while a hop runs        waits likewise, so every band of a hop sees one set of settings
two writes to one address                   the later packet, or the later word of one packet, wins
read and write of one address in            executed in arrival order: a read before the write returns the old
consecutive packets                         value, a read after it the new value
counter write in the cycle it counts        the write wins, the count is lost
rx and tx cut in one cycle                  both count
output packet and read response             never interleave: a read is taken only between hops, and a hop only
                                            once the response has left the command unit
``tx_ready`` low during a hop's output      the hop waits until the packet builder has put all 32 samples into the
                                            transmit FIFO, ``HOP_CYCLES`` grows, the next packet waits, and the
                                            receive FIFO fills; the latency bound then does not hold
receive FIFO full                           ``rx_ready`` is low while the FIFO holds 16 words, so no word that was
                                            taken is lost; while the rest of a cut packet is dropped it stays high
both ports of one memory on one address     never issued, see the specification (Memory ports)
sweep and a packet                          the command unit takes no packet until the sweep has ended
reset in mid-transfer                       see Resets
==========================================  ==========================================================================
