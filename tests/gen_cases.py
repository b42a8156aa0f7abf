#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases from the reference model."""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import beamformer_model as model
import scene

CASES = os.path.join(ROOT, "tests", "cases")
CHUNK = 128
FULL = scene.FULL_SCALE
MASK32 = model.MASK32

SATURATION_SITES = [
    "fold_a", "fold_b",
    "fft_forward_sum_re", "fft_forward_sum_im", "fft_forward_difference_re", "fft_forward_difference_im",
    "unpack_first_re", "unpack_first_im", "unpack_second_re", "unpack_second_im",
    "beam_re", "beam_im", "reference_re", "reference_im", "error_re", "error_im", "weight_re", "weight_im",
    "pack_lower_re", "pack_lower_im", "pack_upper_re", "pack_upper_im",
    "fft_inverse_sum_re", "fft_inverse_sum_im", "fft_inverse_difference_re", "fft_inverse_difference_im",
    "output", "overlap",
]

REGISTER_READS = [(0x0, 11), (0xC, 4)]


class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


def mix(key):
    """Bijective 32-bit hash, so every word of every space gets its own value."""
    value = (key * 0x9E3779B1) & MASK32
    value ^= value >> 15
    value = (value * 0x85EBCA77) & MASK32
    value ^= value >> 13
    return value


# Coefficient sets

def coefficients():
    analysis, synthesis = scene.design_windows()
    return {
        3: scene.window_words(analysis, synthesis) + scene.twiddle_words(),
        5: scene.fixed_beam_words(0.0),
        6: scene.steering_words(0.0),
    }


class Session:
    """Records rx words and runs them through the model as they are sent."""

    def __init__(self, lanes):
        self.model = model.Beamformer(lanes)
        self.lanes = lanes
        self.rx = []
        self.tx = []

    def send(self, words):
        self.rx.extend(words)
        produced = self.model.run(words)
        self.tx.extend(produced)
        return produced

    def write(self, space, address, words):
        for start in range(0, len(words), CHUNK):
            part = words[start:start + CHUNK]
            self.send([model.header(model.KIND_WRITE, space, address + start, len(part))] + part)

    def read(self, space, address, length):
        result = []
        for start in range(0, length, CHUNK):
            count = min(CHUNK, length - start)
            response = self.send([model.header(model.KIND_READ, space, address + start, count)])
            result.extend(response[1:])
        return result

    def read_registers(self):
        for address, length in REGISTER_READS:
            self.read(0, address, length)

    def hop(self, block, upper=None):
        words = []
        for s in range(16):
            for mic in range(4):
                word = block[s][mic] & 0xFFFFFF
                if upper is not None:
                    word |= upper.randrange(256) << 24
                words.append(word)
        return self.send([model.header(model.KIND_HOP, 0, 0, 64)] + words)

    def load(self, sets, steering=True):
        self.write(3, 0, sets[3])
        self.write(5, 0, sets[5])
        if steering:
            self.write(6, 256, sets[6])

    def band_words(self, band):
        return self.model.band_location(band)


def lane_bank_reads(session, rows, state=True):
    """Weights of the given r in every lane bank, and the state words."""
    for bank in range(8, 16):
        for r in rows:
            session.read(bank, 24 * r, 24)
        if state:
            session.read(bank, 480, 32)


# Cases

def case_workload(session):
    sets = coefficients()
    session.load(sets)
    target = scene.speech_like(11, 0.25 * FULL, 0.0)
    noise = scene.noise_tones(12, 0.04 * FULL, 120.0)
    blocks = scene.render([target, noise], 0, 24, sensor_noise=0.0005 * FULL, seed=13)
    updates = 0
    for block in blocks:
        session.hop(block)
        updates += sum(1 for band in session.model.trace["bands"] if band["update"])
    require(updates > 0, "workload: no weight update")
    return f"{updates} band updates"


def case_restart(session):
    sets = coefficients()
    session.write(3, 0, sets[3])
    session.write(5, 0, sets[5][0:64])
    session.write(5, 256, sets[5][256:320])
    target = scene.speech_like(21, 0.25 * FULL, 0.0)
    for block in scene.render([target], 0, 2, seed=22):
        session.hop(block)
    return ""


def case_config(session):
    generator = random.Random(31)
    silence = [[0] * 4 for _ in range(16)]
    session.hop(silence)

    session.read_registers()
    session.send([model.header(0, 0, 0, 0)])
    session.send([model.header(model.KIND_READ, 7, 0, 1)])
    session.read(0, 0xC, 2)

    for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A55A5A, 0x5A5AA5A5):
        session.write(0, 0, [pattern] * 16)
        session.read_registers()
    for address in range(16):
        value = generator.getrandbits(32)
        session.write(0, address, [value])
        if address != model.HOP_CYCLES:
            session.read(0, address, 1)
    session.send([model.header(0, 0, 0, 0)])
    session.read(0, 0xC, 1)
    session.write(0, 0xC, [0])
    session.read(0, 0xC, 1)

    spaces = list(range(1, 7)) + list(range(8, 16))
    for space in spaces:
        session.write(space, 0, [mix((space << 9) | address) for address in range(512)])
    for space in reversed(spaces):
        words = session.read(space, 0, 512)
        require(words == [mix((space << 9) | address) for address in range(512)], f"config: space {space} read back wrong")

    walking = [1 << bit for bit in range(32)] + [MASK32 ^ (1 << bit) for bit in range(32)]
    for space in spaces:
        address = mix(space) % (512 - len(walking))
        session.write(space, address, walking)
    for space in spaces:
        address = mix(space) % (512 - len(walking))
        session.read(space, address, len(walking))

    # Written from the top space down, so that a write that also lands in a
    # lower space is not overwritten before the read
    for space in reversed(spaces):
        session.write(space, 200, [mix((space << 9) | 0x1000 | address) for address in range(16)])
    for space in spaces:
        session.read(space, 200, 16)
    return ""


def case_malformed(session):
    sets = coefficients()
    session.write(3, 0, sets[3])
    session.write(5, 0, sets[5][0:64])
    session.write(5, 256, sets[5][256:320])

    # Payloads of rejected packets are read-request headers, so that a parser
    # that loses the packet boundary sends extra responses.
    decoy = model.header(model.KIND_READ, 0, 0xA, 1)
    target = scene.speech_like(41, 0.25 * FULL, 0.0)
    blocks = iter(scene.render([target], 0, 4, seed=42))

    def good():
        session.read(0, 0xC, 1)

    for kind in (0, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15):
        length = 1 + kind % 4
        session.send([model.header(kind, 0, 0, length)] + [decoy] * length)
        good()

    for length in (63, 65, 0):
        session.send([model.header(model.KIND_HOP, 0, 0, length)] + [decoy] * length)
        good()
        session.hop(next(blocks))

    session.send([model.header(model.KIND_WRITE, 7, 0, 2), decoy, decoy])
    good()
    session.send([model.header(model.KIND_READ, 7, 0, 2)])
    good()
    session.send([model.header(model.KIND_WRITE, 0, 14, 3), 0, 0, 0])
    session.read(0, 0x2, 1)
    session.send([model.header(model.KIND_READ, 0, 15, 2)])
    good()
    session.send([model.header(model.KIND_WRITE, 5, 510, 3), decoy, decoy, decoy])
    session.read(5, 508, 4)
    session.send([model.header(model.KIND_READ, 6, 500, 13)])
    good()

    # Packets that end exactly at the end of their space, and ignored header bits
    session.write(5, 509, [0x11111111, 0x22222222, 0x33333333])
    session.read(5, 508, 4)
    session.read(0, 12, 4)
    session.send([model.header(model.KIND_READ, 0, 0x2, 1) | (0x7F << 8)])
    session.send([model.header(model.KIND_WRITE, 0, 0x2, 1) | (0x55 << 8), 0x0800])
    session.read(0, 0x2, 1)

    # Length 0 is not an error
    session.send([model.header(model.KIND_WRITE, 5, 7, 0)])
    session.send([model.header(model.KIND_READ, 4, 3, 0)])
    good()
    session.hop(next(blocks))

    errors = session.read(0, 0xC, 1)[0]
    require(errors == 22, f"malformed: PACKET_ERRORS {errors}, expected 22")
    return f"PACKET_ERRORS {errors}"


def case_queued(session):
    sets = coefficients()
    session.load(sets)
    target = scene.speech_like(51, 0.25 * FULL, 0.0)
    noise = scene.noise_tones(52, 0.03 * FULL, 90.0)
    blocks = scene.render([target, noise], 0, 2, seed=53)
    session.hop(blocks[0])

    # The second hop loses microphone 0 from the left beam.
    without = session.model.copy()
    expected_old = without.hop(blocks[1])
    session.write(5, 0, [0] * 64)
    require(session.read(5, 0, 64) == [0] * 64, "queued: read of the new weights")
    output = session.hop(blocks[1])
    require(output != expected_old, "queued: the new weights change nothing")
    return ""


def case_silence_noise(session):
    sets = coefficients()
    session.load(sets)
    noise = scene.noise_tones(61, 0.005 * FULL, 90.0)
    diffuse = scene.noise_tones(62, 0.002 * FULL, 200.0)
    step = lambda hop: 0.0 if hop < 8 else (1.0 if hop < 38 else 10 ** 1.5)
    blocks = scene.render([noise, diffuse], 0, 58, gains=[step, step])
    noise_before = None
    for number, block in enumerate(blocks):
        session.hop(block)
        if number == 37:
            noise_before = [band["new"].noise for band in session.model.trace["bands"]]
    bands = session.model.trace["bands"]
    noise_after = [band["new"].noise for band in bands]
    climbed = sum(1 for before, after in zip(noise_before, noise_after) if after > before > 1)
    moved = sum(1 for band in bands if any(h != (0, 0) for ear in band["new"].weights for row in ear for h in row))
    require(climbed >= 16, f"silence_noise: noise power climbed in {climbed} bands only")
    require(moved >= 16, f"silence_noise: weights moved in {moved} bands only")
    lane_bank_reads(session, (0, 3, 9))
    return f"N climbed in {climbed} bands, weights moved in {moved}"


def case_every_band(session):
    sets = coefficients()
    session.load(sets)
    session.write(0, 0x5, [0xFF])
    tones = scene.band_tones(71, 0.012 * FULL, 60.0)
    blocks = scene.render([tones], 0, 8, sensor_noise=0.0003 * FULL, seed=72)
    upper = random.Random(73)
    for block in blocks:
        session.hop(block, upper)
    spectra = session.model.trace["spectra"]
    empty = [k for k in range(64) if spectra[0][k] == (0, 0)]
    require(not empty, f"every_band: bands without energy {empty}")
    updated = sum(1 for band in session.model.trace["bands"] if band["update"])
    require(updated == 64, f"every_band: {updated} bands updated")
    session.read(4, 0, 256)
    session.read(1, 0, 16)
    return ""


def case_divider_min(session):
    sets = coefficients()
    session.write(3, 0, sets[3])
    session.write(5, 0, sets[5])
    session.write(0, 0x3, [0])
    session.write(0, 0x5, [0xFF])

    speech = scene.speech_like(81, 0.2 * FULL, 0.0, pause_after=100)
    generator = random.Random(82)

    hop = 0

    def block(tiny):
        nonlocal hop
        rows = scene.render([speech], hop, 1)[0]
        hop += 1
        for row in rows:
            for mic in (1, 2, 3):
                row[mic] = round(generator.gauss(0.0, tiny)) if tiny else 0
        return rows

    divisors = set()

    def note():
        for band in session.model.trace["bands"]:
            if band["update"]:
                divisors.add(band["divisor"])

    session.hop(block(0))
    note()
    require(1 in divisors, "divider_min: silent references did not give a divisor of 1")
    for _ in range(3):
        session.hop(block(8000))
        note()

    # Steer P to wrap to 0 in band 5 on the next hop, with references present.
    session.write(0, 0x2, [0x3FFF])
    rows = block(8000)
    trial = session.model.copy()
    trial.hop(rows)
    band = trial.trace["bands"][5]
    change = band["new"].power - band["old"].power
    real_space, imag_space, r = session.band_words(5)
    wrapped = (band["old"].power - band["new"].power) % (1 << 38)
    session.write(imag_space, 480 + 2 * r, [wrapped & MASK32, wrapped >> 32])
    session.hop(rows)
    result = session.model.trace["bands"][5]
    require(result["divisor"] == 1 and result["update"] and any(u != (0, 0) for u in result["references"]), "divider_min: wrapped power did not reach 0")
    require(result["quotient"] == 0x7FFE, "divider_min: quotient at the smallest divisor")
    note()

    small = sorted(d for d in divisors if d < 64)
    require(len(small) >= 5, f"divider_min: small divisors {small}")
    lane_bank_reads(session, (0, 1, 2))
    return f"divisors below 64: {small}, P change {change}"


def case_hop_wrap(session):
    """Hop numbers past 64, 128, 256 and 512 in the output headers.

    The windows are zero for most hops, so their outputs are zero and the
    case is cheap to simulate. The last eight hops cross the wrap of the hop
    number with the coefficients loaded.
    """
    generator = random.Random(111)
    for _ in range(508):
        block = [[model.signed(generator.getrandbits(24), 24) for _ in range(4)] for _ in range(16)]
        session.hop(block, generator)
    require(session.model.hop_count == 508, "hop_wrap: hop count before the load")
    session.load(coefficients())
    target = scene.speech_like(112, 0.25 * FULL, 0.0)
    noise = scene.noise_tones(113, 0.03 * FULL, 90.0)
    for block in scene.render([target, noise], 0, 8, seed=114):
        session.hop(block)
    headers = [word for word in session.tx if word >> 28 == model.KIND_OUTPUT]
    require(headers[-1] == model.header(model.KIND_OUTPUT, 0, 3, 32), "hop_wrap: last hop number")
    require(any(word != 0 for word in session.tx[-33:]), "hop_wrap: the loaded hops give zero output")
    session.read(0, 0xA, 1)
    return f"{len(headers)} hops"


def square(period, phase, count):
    return [FULL if ((index + phase) // (period // 2)) % 2 == 0 else -FULL - 1 for index in range(count)]


def clamp_frames(seed, limit=20000):
    """Twiddles and two folded frames whose unpack clamps every imaginary part.

    A seeded hill-climb picks twiddles and frame values from a few extreme
    values, first for the pair of microphones 0 and 1 (X_0 imaginary part),
    then with the same twiddles for microphones 2 and 3 (X_3 imaginary part).
    """
    saved = model.Counter(model.saturation_counts)
    generator = random.Random(seed)
    levels = (FULL, -FULL - 1, 0)
    extremes = [(a, b) for a in (32767, -32768, 0) for b in (32767, -32768, 0)]
    needed = (1 << 24) - 256

    def first_margin(z):
        return max(z[k][1] - z[128 - k][1] for k in range(1, 64))

    def second_margin(z):
        return max(z[128 - k][0] - z[k][0] for k in range(1, 64))

    def climb(frame, twiddles, margin, move_twiddles):
        best = margin(model.fft128(frame, twiddles))
        for _ in range(limit):
            if best >= needed:
                return frame, twiddles
            trial_frame = list(frame)
            trial_twiddles = list(twiddles)
            if move_twiddles and generator.random() < 0.5:
                trial_twiddles[generator.randrange(64)] = generator.choice(extremes)
            else:
                trial_frame[generator.randrange(128)] = (generator.choice(levels), generator.choice(levels))
            value = margin(model.fft128(trial_frame, trial_twiddles))
            if value >= best:
                best, frame, twiddles = value, trial_frame, trial_twiddles
        raise CheckFailed("saturation: no frame found that clamps the unpack")

    def random_frame():
        return [(generator.choice(levels[:2]), generator.choice(levels[:2])) for _ in range(128)]

    twiddles = [generator.choice(extremes) for _ in range(64)]
    first, twiddles = climb(random_frame(), twiddles, first_margin, True)
    second, _ = climb(random_frame(), twiddles, second_margin, False)
    model.saturation_counts.clear()
    model.saturation_counts.update(saved)
    return twiddles, first, second


def case_saturation(session):
    sets = coefficients()
    session.load(sets)
    session.write(0, 0x5, [0xFF])

    periods = [(32, 0), (32, 16), (64, 8), (128, 40)]
    waves = [square(period, phase, 16 * 5) for period, phase in periods]

    def block(hop):
        return [[waves[mic][16 * hop + s] for mic in range(4)] for s in range(16)]

    session.hop(block(0))
    session.hop(block(1))

    extreme = []
    for n in range(128):
        extreme.append(0x80008000 if n % 2 else 0x7FFF7FFF)
    extreme += [0x80007FFF if n % 3 else 0x7FFF7FFF for n in range(64)]
    extreme += [0x80007FFF if k % 2 else 0x7FFF7FFF for k in range(64)]
    session.write(3, 0, extreme)
    session.write(5, 0, [0x80008000] * 256 + [0x7FFF7FFF] * 256)
    session.write(6, 256, [0x7FFF8000] * 192)
    for bank in range(8, 16):
        fill = 0x007FFFFF if bank % 2 == 0 else 0xFF800000
        session.write(bank, 0, [fill] * 48)
    for hop in range(2, 5):
        session.hop(block(hop))

    # The unpack clamps only when a bin and its mirror both reach positive
    # full scale, which needs a frame of constant samples and all-positive
    # twiddles. The history is written directly instead of with 16 hops.
    session.write(3, 0, [0x7FFF7FFF] * 128)
    session.write(3, 192, [0x7FFF7FFF] * 64)
    low = (-FULL - 1) & MASK32
    session.write(1, 0, [low] * 256 + [0] * 256)
    session.write(2, 0, [0] * 256 + [low] * 256)
    session.hop([[-FULL - 1, 0, 0, -FULL - 1] for _ in range(16)])

    # The imaginary parts clamp only when a bin and its mirror reach opposite
    # full scale, which needs twiddles above unit gain.
    twiddles, first, second = clamp_frames(101)
    session.write(3, 0, [0x80008000] * 128)
    session.write(3, 192, [(re & 0xFFFF) | ((im & 0xFFFF) << 16) for re, im in twiddles])

    # With both window halves at -1 and equal samples in both halves, the
    # fold gives exactly +full scale from -2^23 and -2^23 from +full scale.
    inverse = {FULL: -FULL - 1, -FULL - 1: FULL, 0: 0}
    frames = [[inverse[value[part]] for value in pair] for pair in (first, second) for part in (0, 1)]
    h = session.model.hop_count
    for mic, frame in enumerate(frames):
        space = 1 if mic in (0, 2) else 2
        base = 0 if mic < 2 else 256
        words = [0] * 256
        for n in range(256):
            words[(16 * (h + 1) + n) % 256] = frame[n % 128] & MASK32
        session.write(space, base, words)
    session.hop([[frames[mic][112 + s] for mic in range(4)] for s in range(16)])
    session.read(6, 0, 256)
    lane_bank_reads(session, (0, 1), state=False)
    return ""


CASE_LIST = [
    ("workload", case_workload),
    ("restart", case_restart),
    ("config", case_config),
    ("malformed", case_malformed),
    ("queued", case_queued),
    ("silence_noise", case_silence_noise),
    ("every_band", case_every_band),
    ("divider_min", case_divider_min),
    ("hop_wrap", case_hop_wrap),
    ("saturation", case_saturation),
]


# Reconstruction self-check

def reconstruction(analysis, synthesis, hops=40):
    """SNR (dB) and worst error (LSB) of both outputs against microphone 0 delayed by 112 samples.

    Both fixed beams take microphone 0 alone, the steering vectors are zero and
    adaptation is off, so the block reduces to analysis and synthesis.
    """
    bench = model.Beamformer(4)
    words = scene.window_words(analysis, synthesis) + scene.twiddle_words()
    for address, word in enumerate(words):
        bench.write_word(3, address, word)
    for k in range(64):
        bench.write_word(5, k, 0x7FFF)
        bench.write_word(5, 256 + k, 0x7FFF)
    bench.write_word(0, 0x1, 0)
    source = scene.noise_tones(91, 0.25 * FULL, 0.0, low=50.0, high=15000.0, count=128)
    blocks = scene.render([source], 0, hops)
    outputs = []
    for block in blocks:
        packet = bench.hop(block)
        outputs.extend(model.signed(word, 24) for word in packet[1:])
    inputs = [row[0] for block in blocks for row in block]
    error_energy = 0
    signal_energy = 0
    worst = 0
    for t in range(scene.DELAY + 256, 16 * hops):
        expected = inputs[t - scene.DELAY]
        for ear in range(2):
            error = outputs[2 * t + ear] - expected
            error_energy += error * error
            signal_energy += expected * expected
            worst = max(worst, abs(error))
    return 10 * math.log10(signal_energy / max(error_energy, 1)), worst


def self_check():
    twiddles = model.twiddles_from_words(scene.twiddle_words())
    error = model.transform_error(twiddles)
    print(f"forward transform against a direct DFT: worst error {error:.1e} of the rms")
    require(error < 1e-3, "forward transform differs from the DFT")

    analysis, synthesis = scene.design_windows()
    sum_new, sum_old = scene.window_sums(analysis, synthesis)
    print(f"window overlap sums: newest half within {sum_new:.1e} of 1, oldest half within {sum_old:.1e} of 0")
    snr, worst = reconstruction(analysis, synthesis)
    print(f"reconstruction: {snr:.1f} dB, worst error {worst} LSB of 2^23")
    require(snr >= 60.0, "reconstruction below 60 dB")
    snr_wrong, _ = reconstruction(analysis, list(reversed(synthesis)))
    print(f"reconstruction with the synthesis window reversed: {snr_wrong:.1f} dB")
    require(snr_wrong < 60.0, "reconstruction check passes a reversed synthesis window")
    return snr, worst


# Output

def write_hex(path, words, title):
    with open(path, "w") as handle:
        handle.write(f"// generated by tests/gen_cases.py: {title}\n")
        for word in words:
            handle.write(f"{word & MASK32:08x}\n")


def write_case(folder, name, lanes, session):
    os.makedirs(folder, exist_ok=True)
    title = f"{name}, LANES = {lanes}"
    write_hex(os.path.join(folder, "rx.hex"), session.rx, title + ", rx words")
    write_hex(os.path.join(folder, "tx.hex"), session.tx, title + ", expected tx words")
    write_hex(os.path.join(folder, "count.hex"), [len(session.rx), len(session.tx)], title + ", rx and tx word counts")


def main():
    self_check()
    totals = model.Counter()
    rows = []
    for name, build in CASE_LIST:
        sessions = {}
        for lanes in (4, 2):
            model.saturation_counts.clear()
            session = Session(lanes)
            note = build(session)
            session.saturations = dict(model.saturation_counts)
            sessions[lanes] = (session, note)
        session, note = sessions[4]
        write_case(os.path.join(CASES, name), name, 4, session)
        other = sessions[2][0]
        differs = other.rx != session.rx or other.tx != session.tx
        if differs:
            write_case(os.path.join(CASES, "lanes2", name), name, 2, other)
        totals.update(session.saturations)
        rows.append((name, len(session.rx), len(session.tx), differs, note, session.saturations))

    print(f"{'case':<14} {'rx':>6} {'tx':>6}  lanes2")
    for name, rx, tx, differs, note, _ in rows:
        print(f"{name:<14} {rx:>6} {tx:>6}  {'yes' if differs else 'no ':<4} {note}")
    print(f"{'total':<14} {sum(r[1] for r in rows):>6} {sum(r[2] for r in rows):>6}")

    counts = dict(rows[-1][5])
    print("saturations in the saturation case:")
    for site in SATURATION_SITES:
        print(f"  {site:<28} {counts.get(site, 0):>6}")
    missing = [site for site in SATURATION_SITES if counts.get(site, 0) == 0]
    require(not missing, f"saturation: no clamp at {missing}")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as failure:
        sys.exit(f"gen_cases: check FAILED: {failure}")
