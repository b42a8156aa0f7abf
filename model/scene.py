"""Coefficients and microphone signals of a small free-field scene."""

import math
import random

SAMPLE_RATE = 32000
SPEED_OF_SOUND = 343.0
FULL_SCALE = (1 << 23) - 1
BAND_WIDTH = 250.0
HOP = 16
DELAY = 112

# Microphones 0 and 1 are the left (near) ear, front and rear; 2 and 3 the
# right ear. x points to the front, y to the left.
MICROPHONE_POSITIONS = [
    (0.006, 0.075),
    (-0.006, 0.075),
    (0.006, -0.075),
    (-0.006, -0.075),
]

# Share of each microphone in the fixed beam of each ear. Every beam takes a
# little of the other ear so that a swapped ear shows in the output.
BEAM_SHARES = [
    (0.375, 0.375, 0.125, 0.125),
    (0.125, 0.125, 0.375, 0.375),
]


def q15(value):
    return max(-32768, min(32767, round(32767 * value)))


def pack_complex(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


# Twiddles and windows

def twiddle_words():
    words = []
    for k in range(64):
        angle = 2 * math.pi * k / 128
        words.append(pack_complex(q15(math.cos(angle)), q15(-math.sin(angle))))
    return words


def window_shape(n):
    """Asymmetric raised cosine over 256 taps, rising over 192 and falling over 64."""
    if n < 192:
        return math.sin(math.pi * (n + 0.5) / 384) ** 2
    return math.cos(math.pi * (n - 191.5) / 128) ** 2


def design_windows():
    """Q1.15 analysis (256) and synthesis (128) windows that reconstruct at a hop of 16.

    Output slot m of a hop meets frame taps m and m + 128. Over the eight hops
    that overlap, the products with the newest half must sum to one and those
    with the oldest half to zero, for each phase n = m mod 16. The synthesis
    window is the least-squares dual of the newest half. The oldest half takes a
    raised-sine bump, scaled phase by phase, that cancels its overlap sum, so
    it starts from zero and dips below zero in its middle.
    """
    shape = [0.97 * window_shape(n) for n in range(256)]
    newest = shape[128:]
    synthesis = [0.0] * 128
    for phase in range(HOP):
        members = range(phase, 128, HOP)
        energy = sum(newest[m] ** 2 for m in members)
        for m in members:
            synthesis[m] = newest[m] / energy
    synthesis_q = [q15(v) for v in synthesis]

    analysis = list(shape)
    for phase in range(HOP):
        members = list(range(phase, 128, HOP))
        ws = [synthesis_q[m] / 32767 for m in members]
        bump = [math.sin(math.pi * (m + 0.5) / 128) ** 2 for m in members]
        old = sum(analysis[m] * w for m, w in zip(members, ws))
        new = sum(analysis[m + 128] * w for m, w in zip(members, ws))
        for m, w, g in zip(members, ws, bump):
            analysis[m] -= old / sum(b * v for b, v in zip(bump, ws)) * g
            analysis[m + 128] += (1 - new) / sum(v * v for v in ws) * w
    peak = max(abs(v) for v in analysis)
    if peak >= 1:
        raise ValueError("analysis window does not fit Q1.15")
    analysis_q = [q15(v) for v in analysis]
    return analysis_q, synthesis_q


def window_words(analysis, synthesis):
    words = [pack_complex(analysis[n], analysis[n + 128]) for n in range(128)]
    words += [pack_complex(synthesis[n], synthesis[n + 64]) for n in range(64)]
    return words


def window_sums(analysis, synthesis):
    """Worst deviation of the overlap sums from one (newest half) and zero (oldest half)."""
    worst_new = 0.0
    worst_old = 0.0
    for phase in range(HOP):
        members = range(phase, 128, HOP)
        new = sum(synthesis[m] * analysis[m + 128] for m in members) / 32767 / 32767
        old = sum(synthesis[m] * analysis[m] for m in members) / 32767 / 32767
        worst_new = max(worst_new, abs(new - 1))
        worst_old = max(worst_old, abs(old))
    return worst_new, worst_old


# Geometry

def arrival_delays(azimuth_degrees):
    """Arrival time of a far-field source at each microphone, relative to microphone 0, in seconds."""
    angle = math.radians(azimuth_degrees)
    direction = (math.cos(angle), math.sin(angle))
    lead = [p[0] * direction[0] + p[1] * direction[1] for p in MICROPHONE_POSITIONS]
    return [(lead[0] - value) / SPEED_OF_SOUND for value in lead]


def steering_words(azimuth_degrees=0.0):
    """A_j[k] = H_j+1 / H_0 of the target, words 256 + 64j + k of u_ola."""
    delays = arrival_delays(azimuth_degrees)
    words = []
    for j in range(3):
        for k in range(64):
            phase = 2 * math.pi * k * BAND_WIDTH * delays[j + 1]
            words.append(pack_complex(q15(math.cos(phase)), q15(-math.sin(phase))))
    return words


def fixed_beam_words(azimuth_degrees=0.0, shares=BEAM_SHARES):
    """Delay-and-sum beams toward the target, words 256e + 64m + k of u_fbw."""
    delays = arrival_delays(azimuth_degrees)
    words = []
    for ear in range(2):
        for mic in range(4):
            for k in range(64):
                phase = 2 * math.pi * k * BAND_WIDTH * delays[mic]
                share = shares[ear][mic]
                words.append(pack_complex(q15(share * math.cos(phase)), q15(share * math.sin(phase))))
    return words


# Signals

class Tones:
    """A sum of sinusoids from one direction, evaluated at each microphone's own delay."""

    def __init__(self, frequencies, amplitudes, phases, azimuth_degrees, envelope=None):
        self.components = list(zip(frequencies, amplitudes, phases))
        self.delays = arrival_delays(azimuth_degrees)
        self.envelope = envelope

    def value(self, mic, index):
        t = index / SAMPLE_RATE - self.delays[mic]
        total = 0.0
        for frequency, amplitude, phase in self.components:
            total += amplitude * math.sin(2 * math.pi * frequency * t + phase)
        if self.envelope is not None:
            total *= self.envelope(t)
        return total


def speech_like(seed, level, azimuth_degrees=0.0, syllable_samples=160, pause_after=6, pause_length=3):
    """Harmonic tones on a 170 Hz fundamental, shaped by syllables with pauses.

    The syllables are much shorter than in speech, so that a few tens of hops
    hold both syllables and pauses.
    """
    generator = random.Random(seed)
    fundamental = 170.0
    frequencies = []
    amplitudes = []
    phases = []
    for harmonic in range(1, 24):
        frequency = fundamental * harmonic
        formant = 1.0 + 1.5 * math.exp(-((frequency - 700) / 300) ** 2) + math.exp(-((frequency - 1800) / 400) ** 2)
        frequencies.append(frequency)
        amplitudes.append(formant / harmonic)
        phases.append(generator.uniform(0, 2 * math.pi))
    scale = level / sum(amplitudes)

    def envelope(t):
        syllable = int(t * SAMPLE_RATE // syllable_samples)
        if syllable % (pause_after + pause_length) >= pause_after or t < 0:
            return 0.0
        position = (t * SAMPLE_RATE % syllable_samples) / syllable_samples
        return math.sin(math.pi * position)

    return Tones(frequencies, [a * scale for a in amplitudes], phases, azimuth_degrees, envelope)


def noise_tones(seed, rms, azimuth_degrees, low=100.0, high=7800.0, count=96):
    """Band-limited noise as many sinusoids of random frequency and phase."""
    generator = random.Random(seed)
    amplitude = rms * math.sqrt(2.0 / count)
    frequencies = [generator.uniform(low, high) for _ in range(count)]
    phases = [generator.uniform(0, 2 * math.pi) for _ in range(count)]
    return Tones(frequencies, [amplitude] * count, phases, azimuth_degrees)


def band_tones(seed, amplitude, azimuth_degrees):
    """One sinusoid inside every band from 0 to 63, so that no band is empty."""
    generator = random.Random(seed)
    frequencies = [generator.uniform(40.0, 110.0)]
    frequencies += [k * BAND_WIDTH + generator.uniform(-90.0, 90.0) for k in range(1, 64)]
    phases = [generator.uniform(0, 2 * math.pi) for _ in range(64)]
    return Tones(frequencies, [amplitude] * 64, phases, azimuth_degrees)


def to_sample(value):
    return max(-(1 << 23), min(FULL_SCALE, round(value)))


def render(sources, first_hop, hops, sensor_noise=0.0, seed=0, gains=None):
    """Samples [hop][s][m] of the sum of the sources, with independent noise per microphone."""
    generator = random.Random(seed)
    result = []
    for hop in range(first_hop, first_hop + hops):
        block = []
        for s in range(HOP):
            index = HOP * hop + s
            row = []
            for mic in range(4):
                total = 0.0
                for number, source in enumerate(sources):
                    gain = 1.0 if gains is None else gains[number](hop)
                    if gain:
                        total += gain * source.value(mic, index)
                if sensor_noise:
                    total += generator.gauss(0.0, sensor_noise)
                row.append(to_sample(total))
            block.append(row)
        result.append(block)
    return result
