Reference model and test cases
==============================

The reference model (``model/beamformer_model.py``) is the block written
again in plain Python 3 with the standard library alone. It computes every
output word bit for bit as the specification defines it, so the testbench,
the unit benches and the port check all compare against it. Every step is an
integer operation in the form the specification writes it (``rnd``, ``sat24``,
``sat16`` and arithmetic shifts on Python integers), and intermediate values
keep full precision until the specification narrows them. Cycle timing is not
modelled, so ``HOP_CYCLES`` has no value in the model and a read of it raises
an error.

Packet level
------------

``Beamformer(lanes=4)`` is the block between its packet ports. It holds the 16
registers, the hop counter, both error counters and the 14 memories as
512-word arrays with the memory maps of the interface description. The lane
banks are spaces 8 to 15 as the host sees them, so ``lanes`` changes only
which band a lane-bank word belongs to. ``FRAMING_ERRORS`` stays 0 because the
model has no resets in mid-packet.

========================  ==================================================================
Method                    Use
========================  ==================================================================
``core_reset()``          memories to 0 (noise-power words of the lane banks to 1), registers to reset values, parser idle
``feed(word)``            takes one rx word and returns the tx words it completes
``run(words)``            ``feed`` over a list, returns the tx words
``hop(samples)``          one hop from ``samples[s][m]``, returns the output packet
``read_word(space, a)``   a word as a read request returns it
``write_word(space, a, v)`` a word as a write packet writes it
``settings()``            the registers' effective values (0 used as 1 where the table says so)
``band_location(b)``      real and imaginary bank spaces and r of band b
``load_lane_state(b)``    band b's weights, history, N, p and P from the lane banks
``trace``                 after a hop, its spectra, ear spectra, outputs and per-band intermediates
========================  ==================================================================

Functions
---------

The steps of a hop can be called alone. Complex values are ``(re, im)``
tuples of integers.

==================================================================  ==========================================================
Function                                                            Result
==================================================================  ==========================================================
``fold(real, imag, window)``                                        128 folded complex points from two 256-sample frames
``fft128(values, twiddles, inverse)``                               the 128-point transform, natural order in and out
``unpack(spectrum)``                                                the two 64-band spectra of a packed pair
``analysis_pair(real, imag, window, twiddles)``                     fold, forward transform and unpack of one pair
``lane_band(spectra, fixed, steering, state, slot, settings)``      (E_L, E_R), the new ``LaneState`` and the intermediates
``pack(left, right)``                                               the 128-point frame of the two ear spectra
``synthesis(left, right, window, twiddles, overlap)``               16 output samples per ear and the new overlap slots
==================================================================  ==========================================================

``LaneState`` holds one band's weights ``[ear][reference][tap]``, reference
history ``[reference][slot]``, N, p and P. ``Settings`` holds the effective
register values. The intermediates of ``lane_band`` include the beams,
references, S, I, Q, bitlen, Qn, the quotient g and the shift sh, so a lane
bench can compare its divider and update separately.

Every clamp adds one to ``saturation_counts`` under the name of its
expression and part (for example ``fft_forward_sum_re`` or ``weight_im``),
28 names in all. The model file, run as a script, and the generator check the
forward transform against a direct DFT. The worst difference is 2.6e-4 of the
output's rms, and the same check fails (0.47) when one twiddle is conjugated.

Test cases
----------

``python3 tests/gen_cases.py`` writes every case from a core reset, with fixed
seeds, so its output is the same byte for byte on every run. It prints a
table of the cases and the saturation counts, and it stops with an error when
one of its checks fails. Each case folder holds ``rx.hex`` (one 32-bit word a
line), ``tx.hex`` (the expected tx words) and ``count.hex`` (the numbers of rx
and tx words). The first line of each file is a ``//`` comment that
``$readmemh`` skips. The folders under ``tests/cases/lanes2/`` hold the
LANES = 2 versions of the cases whose words differ from LANES = 4. Those are
the cases that read lane banks or ``ID``, or that write a lane-bank word of
one band.

==============  ======  ======  ======  =================================================================
Case            rx      tx      lanes2  What it shows
==============  ======  ======  ======  =================================================================
workload        2,528   792     no      full coefficient load, 24 back-to-back hops of target and noise
restart         518     66      no      windows, twiddles and the microphone-0 beams, then 2 hops
config          8,402   8,289   yes     every register and every word of spaces 1-6 and 8-15
malformed       873     198     no      every reject, each followed by a good packet; 22 errors
queued          1,164   131     no      a write and read of ``u_fbw`` queued behind a hop
silence_noise   4,770   2,778   yes     8 silent hops, 30 of noise, 20 at 30 dB more, then lane state
every_band      1,493   539     no      a tone in every band, 8 hops, all bands adapting
divider_min     1,140   1,029   yes     REGULARIZATION 0, divisors 1 to 18, P wrapped to 0
saturation      5,255   889     yes     every sat24 and sat16 clamps at least once
==============  ======  ======  ======  =================================================================

All cases together send 26,143 rx words and expect 14,711 tx words, and the
LANES = 2 versions have the same word counts. The ``config`` case writes each memory word with its own value (a
bijective hash of space and address), so that a word written to the wrong
address or space, or a stuck data bit, shows in the reads that follow all
the writes. It then writes walking ones and zeros at one place in every
space. Its register part writes all ones, all zeros and two alternating
patterns to all 16 registers and reads them back except ``HOP_CYCLES``. The
payloads of the rejected packets in ``malformed`` are read-request headers,
so a parser that loses the packet boundary sends extra responses.

Scene
~~~~~

The microphones sit in a free field as two pairs 12 mm apart front to rear,
on ears 150 mm apart, and the target is in front. Sources are far-field, and
each is a sum of sinusoids evaluated at every microphone's own arrival time,
so fractional delays are exact. The target is harmonic tones on 170 Hz with
two formant peaks, in syllables of 160 samples with pauses. Noise is 96
sinusoids of random frequency between 100 Hz and 7.8 kHz from one direction
(for example 120 degrees), with small independent noise on each microphone.
The steering vectors are the target's transfer functions from microphone 0,
and each ear's fixed beam is a delay-and-sum toward the target that takes
three quarters from its own ear and one quarter from the other, so that a
swapped ear shows in the output.

Windows
~~~~~~~

Output slot m of a hop meets frame taps m and m + 128 of the eight hops that
overlap it. The block therefore reconstructs its input, delayed by 112
samples (3.5 ms), when for every phase n = m mod 16 the products of the
synthesis window with the newest analysis half sum to 1 and those with the
oldest half sum to 0. The analysis shape is an asymmetric raised cosine,
rising over 192 taps and falling over the newest 64, at 0.97 of full scale.
The synthesis window is the least-squares dual of its newest half (each tap
over the sum of squares of its phase). The oldest half then takes a raised-sine
bump, scaled phase by phase, that cancels its sum. It starts from 0, dips to
-0.13 and rises into the newest half. Both windows are ``round(32767 x value)``
like the twiddles. After rounding, the sums are within 8.2e-6 of 1 and
9.8e-6 of 0.

The generator checks the reconstruction on the model before it writes
anything. Both fixed beams take microphone 0 alone, the steering vectors are
zero and adaptation is off, and 40 hops of noise at -12 dBFS from 50 Hz to
15 kHz go in. Both outputs follow microphone 0 delayed by 112 samples to
within 68.0 dB (worst error 2,819 LSB of 2^23), and most of the error is the
rounding of the 16-bit spectra. The same check with the synthesis window
reversed gives 11.4 dB, and the generator stops if that ever passes the 60 dB
bar.

Saturation
~~~~~~~~~~

The ``saturation`` case first sends full-scale square waves through the
scene's coefficients, then loads extreme windows, twiddles, beams, steering
vectors and weights for three hops. The unpack clamps only when a bin and its
mirror reach full scale together, which a scaled transform with twiddles of
unit gain cannot do. So a constant full-scale frame written straight into the
history clamps the real parts, and a frame that a seeded search finds, with
twiddles of gain up to 1.4, clamps the imaginary parts. The counts are:

==============================  =====  ==============================  =====
Site                            Count  Site                            Count
==============================  =====  ==============================  =====
fold_a                          415    error_re                        76
fold_b                          454    error_im                        71
fft_forward_sum_re              121    weight_re                       177
fft_forward_sum_im              129    weight_im                       206
fft_forward_difference_re       31     pack_lower_re                   40
fft_forward_difference_im       66     pack_lower_im                   29
unpack_first_re                 1      pack_upper_re                   26
unpack_first_im                 1      pack_upper_im                   38
unpack_second_re                1      fft_inverse_sum_re              852
unpack_second_im                1      fft_inverse_sum_im              851
beam_re                         18     fft_inverse_difference_re       1,053
beam_im                         26     fft_inverse_difference_im       992
reference_re                    6      output                          60
reference_im                    5      overlap                         383
==============================  =====  ==============================  =====

Readings of the specification
-----------------------------

The model takes these readings where the text leaves a choice:

* The address and space fields of a hop header are ignored.
* A read or write of length 0 is still checked against its space, so one at
  an address above the space's size is rejected.
* The noise power is updated from the new p and then clamped to the floor;
  N never exceeds 2^31 unless the host writes it, because the update never
  passes S.
