"""Bit-exact reference model of the beamformer block.

The model takes the rx word stream and returns the tx word stream, holding the
registers and the 14 memories with their documented maps. The arithmetic is
written step by step as the specification states it, on Python integers, and
each step is also callable on its own so that unit benches can compare
against it.
"""

from collections import Counter
from dataclasses import dataclass, field
import copy

MASK32 = 0xFFFFFFFF
MEMORY_WORDS = 512
REGISTER_WORDS = 16
FRAME = 128
BANDS = 64
HOP = 16
MICROPHONES = 4
REFERENCES = 3
TAPS = 4
EARS = 2

KIND_HOP = 1
KIND_WRITE = 2
KIND_READ = 3
KIND_OUTPUT = 8
KIND_RESPONSE = 9

ID_VALUE = 0x42460001
POWER_MASK = (1 << 38) - 1
COUNTER_MAX = 0xFFFF

REGISTER_MASKS = {
    0x1: 0x1,
    0x2: 0x3FFF,
    0x3: MASK32,
    0x4: 0xFF,
    0x5: 0xFF,
    0x6: 0x7,
    0x7: 0xF,
    0x8: MASK32,
    0x9: 0xFF,
}

REGISTER_RESET = {
    0x1: 1,
    0x2: 0x1000,
    0x3: 0x10000,
    0x4: 0x40,
    0x5: 0x80,
    0x6: 2,
    0x7: 3,
    0x8: 1,
    0x9: 0xC0,
}

HOP_CYCLES = 0xB

# Every clamp counts here under its site name, so a case can show which
# saturations it reaches.
saturation_counts = Counter()


class NotModelled(Exception):
    pass


# Arithmetic primitives

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits, site):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        saturation_counts[site] += 1
        return high
    if value < low:
        saturation_counts[site] += 1
        return low
    return value


def sat24(value, site):
    return sat(value, 24, site)


def sat16(value, site):
    return sat(value, 16, site)


def signed(word, bits):
    word &= (1 << bits) - 1
    if word >> (bits - 1):
        word -= 1 << bits
    return word


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def complex_from_word(word):
    return (signed(word, 16), signed(word >> 16, 16))


def complex_to_word(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def sample_to_word(value):
    return value & MASK32


def bitrev7(n):
    result = 0
    for bit in range(7):
        result |= ((n >> bit) & 1) << (6 - bit)
    return result


# Coefficient words

def analysis_window_from_words(words):
    window = [0] * 256
    for n in range(128):
        window[n] = signed(words[n], 16)
        window[n + 128] = signed(words[n] >> 16, 16)
    return window


def synthesis_window_from_words(words):
    window = [0] * 128
    for n in range(64):
        window[n] = signed(words[n], 16)
        window[n + 64] = signed(words[n] >> 16, 16)
    return window


def twiddles_from_words(words):
    return [complex_from_word(word) for word in words]


# Analysis

def fold(frame_real, frame_imag, window):
    folded = []
    for n in range(FRAME):
        a = sat24(rnd(window[n] * frame_real[n] + window[n + 128] * frame_real[n + 128], 15), "fold_a")
        b = sat24(rnd(window[n] * frame_imag[n] + window[n + 128] * frame_imag[n + 128], 15), "fold_b")
        folded.append((a, b))
    return folded


def fft128(values, twiddles, inverse=False):
    """Radix-2 DIT transform of 128 complex values given in natural order.

    The values are loaded at bit-reversed positions first; the result is in
    natural order. The forward transform halves every stage. The inverse does
    not scale, and it takes conj(W) by the signs of the product terms, so a
    twiddle part of -32768 stays exact.
    """
    frame = [None] * FRAME
    for n in range(FRAME):
        frame[bitrev7(n)] = values[n]

    for stage in range(7):
        half = 1 << stage
        stride = 1 << (6 - stage)
        for group in range(0, FRAME, 2 * half):
            for j in range(half):
                w_re, w_im = twiddles[j * stride]
                i0 = group + j
                i1 = i0 + half
                x_re, x_im = frame[i0]
                y_re, y_im = frame[i1]
                if inverse:
                    t_re = rnd(w_re * y_re + w_im * y_im, 15)
                    t_im = rnd(w_re * y_im - w_im * y_re, 15)
                    frame[i0] = (sat24(x_re + t_re, "fft_inverse_sum_re"), sat24(x_im + t_im, "fft_inverse_sum_im"))
                    frame[i1] = (sat24(x_re - t_re, "fft_inverse_difference_re"), sat24(x_im - t_im, "fft_inverse_difference_im"))
                else:
                    t_re = rnd(w_re * y_re - w_im * y_im, 15)
                    t_im = rnd(w_re * y_im + w_im * y_re, 15)
                    frame[i0] = (sat24(rnd(x_re + t_re, 1), "fft_forward_sum_re"), sat24(rnd(x_im + t_im, 1), "fft_forward_sum_im"))
                    frame[i1] = (sat24(rnd(x_re - t_re, 1), "fft_forward_difference_re"), sat24(rnd(x_im - t_im, 1), "fft_forward_difference_im"))
    return frame


def unpack(spectrum):
    first = []
    second = []
    for k in range(BANDS):
        z = spectrum[k]
        zn = spectrum[(FRAME - k) % FRAME]
        first.append((sat16(rnd(z[0] + zn[0], 9), "unpack_first_re"), sat16(rnd(z[1] - zn[1], 9), "unpack_first_im")))
        second.append((sat16(rnd(z[1] + zn[1], 9), "unpack_second_re"), sat16(rnd(zn[0] - z[0], 9), "unpack_second_im")))
    return first, second


def analysis_pair(frame_real, frame_imag, window, twiddles):
    """Spectra of two microphones (256 samples each, oldest first)."""
    folded = fold(frame_real, frame_imag, window)
    spectrum = fft128(folded, twiddles)
    return unpack(spectrum)


# Lanes

@dataclass
class Settings:
    adaptation: int = 1
    step_size: int = 0x1000
    regularization: int = 0x10000
    presence_ratio: int = 0x40
    presence_freeze: int = 0x80
    presence_smoothing: int = 2
    noise_smoothing: int = 3
    noise_floor: int = 1
    noise_pmax: int = 0xC0


def zero_weights():
    return [[[(0, 0) for _ in range(TAPS)] for _ in range(REFERENCES)] for _ in range(EARS)]


def zero_history():
    return [[(0, 0) for _ in range(TAPS)] for _ in range(REFERENCES)]


@dataclass
class LaneState:
    weights: list = field(default_factory=zero_weights)
    history: list = field(default_factory=zero_history)
    noise: int = 1
    presence: int = 0
    power: int = 0


def lane_band(spectra, fixed, steering, state, slot, settings):
    """One band of one hop.

    spectra[m] is X_m, fixed[e][m] is W_e,m, steering[j] is A_j, slot is
    h mod 4. Returns (E_L, E_R), the new LaneState and a dict of the
    intermediate values.
    """
    x0 = spectra[0]

    beams = []
    for ear in range(EARS):
        total_re = 0
        total_im = 0
        for mic in range(MICROPHONES):
            product = cmul(fixed[ear][mic], spectra[mic])
            total_re += product[0]
            total_im += product[1]
        beams.append((sat24(rnd(total_re, 7), "beam_re"), sat24(rnd(total_im, 7), "beam_im")))

    references = []
    for j in range(REFERENCES):
        product = cmul(steering[j], x0)
        x = spectra[j + 1]
        references.append((sat16(x[0] - rnd(product[0], 15), "reference_re"), sat16(x[1] - rnd(product[1], 15), "reference_im")))

    history = [list(row) for row in state.history]
    power = state.power
    for j in range(REFERENCES):
        old = history[j][slot]
        new = references[j]
        power += new[0] * new[0] + new[1] * new[1]
        power -= old[0] * old[0] + old[1] * old[1]
        history[j][slot] = new
    power &= POWER_MASK
    taps = [[history[j][(slot - t) % TAPS] for t in range(TAPS)] for j in range(REFERENCES)]

    weights = state.weights
    errors = []
    for ear in range(EARS):
        total_re = 0
        total_im = 0
        for j in range(REFERENCES):
            for t in range(TAPS):
                product = cmul(weights[ear][j][t], taps[j][t])
                total_re += product[0]
                total_im += product[1]
        d = beams[ear]
        errors.append((sat24(d[0] - rnd(total_re, 12), "error_re"), sat24(d[1] - rnd(total_im, 12), "error_im")))

    # speech presence and noise power
    band_power = x0[0] * x0[0] + x0[1] * x0[1]
    noise = state.noise
    indicator = 1 if 16 * band_power > noise * settings.presence_ratio else 0
    presence = state.presence
    presence = presence + ((256 - presence if indicator else -presence) >> settings.presence_smoothing)
    capped = min(presence, settings.noise_pmax)
    difference = band_power - noise
    increment = ((256 - capped) * difference) >> (8 + settings.noise_smoothing)
    if difference > 0 and increment == 0:
        increment = 1
    noise = max(noise + increment, settings.noise_floor)

    # normalized step and weight update
    update = bool(settings.adaptation) and presence < settings.presence_freeze
    divisor = power + settings.regularization
    length = divisor.bit_length()
    if length >= 24:
        normalized = divisor >> (length - 24)
    else:
        normalized = divisor << (24 - length)
    quotient = (settings.step_size << 24) // normalized
    shift = max(length - 13, 0)

    new_weights = [[list(row) for row in ear_weights] for ear_weights in weights]
    steps = []
    if update:
        for ear in range(EARS):
            e = errors[ear]
            step = (rnd(quotient * e[0], 15), rnd(quotient * e[1], 15))
            steps.append(step)
            for j in range(REFERENCES):
                for t in range(TAPS):
                    delta = cmul(conj(taps[j][t]), step)
                    h = weights[ear][j][t]
                    new_weights[ear][j][t] = (sat24(h[0] + rnd(delta[0], shift), "weight_re"), sat24(h[1] + rnd(delta[1], shift), "weight_im"))

    new_state = LaneState(weights=new_weights, history=history, noise=noise, presence=presence, power=power)
    trace = {
        "beams": beams,
        "references": references,
        "band_power": band_power,
        "indicator": indicator,
        "divisor": divisor,
        "bitlen": length,
        "normalized": normalized,
        "quotient": quotient,
        "shift": shift,
        "update": update,
        "steps": steps,
    }
    return (errors[0], errors[1]), new_state, trace


# Synthesis

def pack(left, right):
    spectrum = [(0, 0)] * FRAME
    spectrum[0] = (left[0][0], right[0][0])
    for k in range(1, BANDS):
        l_re, l_im = left[k]
        r_re, r_im = right[k]
        spectrum[k] = (sat24(l_re - r_im, "pack_lower_re"), sat24(l_im + r_re, "pack_lower_im"))
        spectrum[FRAME - k] = (sat24(l_re + r_im, "pack_upper_re"), sat24(r_re - l_im, "pack_upper_im"))
    return spectrum


def synthesis(left, right, window, twiddles, overlap):
    """Inverse transform, window and overlap-add of one hop.

    overlap[e][n] is O_e[n] as this hop addresses it. Returns the 16 output
    samples of each ear and the new overlap slots, 0 to 127, of this hop.
    """
    frame = fft128(pack(left, right), twiddles, inverse=True)
    outputs = []
    new_overlap = []
    for ear in range(EARS):
        y = [frame[n][ear] for n in range(FRAME)]
        v = [rnd(window[n] * y[n], 15) for n in range(FRAME)]
        out = [sat24(overlap[ear][n] + v[n], "output") for n in range(HOP)]
        slots = [0] * HOP + [sat24(overlap[ear][n] + v[n], "overlap") for n in range(HOP, FRAME)]
        outputs.append(out)
        new_overlap.append(slots)
    return outputs, new_overlap


# Packet level

def header(kind, space, address, length):
    return ((kind & 0xF) << 28) | ((space & 0xF) << 24) | ((address & 0x1FF) << 15) | (length & 0xFF)


def space_size(space):
    if space == 0:
        return REGISTER_WORDS
    if space == 7 or space > 15:
        return None
    return MEMORY_WORDS


class Beamformer:
    """The block seen from its packet ports."""

    def __init__(self, lanes=4):
        if lanes not in (2, 4):
            raise ValueError("LANES must be 2 or 4")
        self.lanes = lanes
        self.pairs = BANDS // lanes // 16
        self.trace = None
        self.core_reset()

    # reset and registers

    def core_reset(self):
        self.memory = {space: [0] * MEMORY_WORDS for space in list(range(1, 7)) + list(range(8, 16))}
        for bank in range(8, 16, 2):
            for r in range(16):
                self.memory[bank][480 + 2 * r] = 1
        self.registers = dict(REGISTER_RESET)
        self.hop_count = 0
        self.packet_errors = 0
        self.framing_errors = 0
        self.pending = None
        self.payload = []

    def settings(self):
        r = self.registers
        return Settings(
            adaptation=r[0x1] & 1,
            step_size=r[0x2],
            regularization=r[0x3] or 1,
            presence_ratio=r[0x4],
            presence_freeze=r[0x5],
            presence_smoothing=r[0x6] or 1,
            noise_smoothing=r[0x7],
            noise_floor=r[0x8] or 1,
            noise_pmax=r[0x9],
        )

    def read_register(self, address):
        if address == 0x0:
            return ID_VALUE | (self.lanes << 8)
        if address in REGISTER_MASKS:
            return self.registers[address]
        if address == 0xA:
            return self.hop_count & MASK32
        if address == HOP_CYCLES:
            raise NotModelled("HOP_CYCLES is a timing figure")
        if address == 0xC:
            return self.packet_errors
        if address == 0xD:
            return self.framing_errors
        return 0

    def write_register(self, address, value):
        if address in REGISTER_MASKS:
            self.registers[address] = value & REGISTER_MASKS[address]
        elif address == 0xC:
            self.packet_errors = 0
        elif address == 0xD:
            self.framing_errors = 0

    def read_word(self, space, address):
        if space == 0:
            return self.read_register(address)
        return self.memory[space][address]

    def write_word(self, space, address, value):
        if space == 0:
            self.write_register(address, value & MASK32)
        else:
            self.memory[space][address] = value & MASK32

    # lane banks

    def band_location(self, band):
        """Spaces of the real and imaginary bank of a band, and its r."""
        lane = band % self.lanes
        local = band // self.lanes
        pair = local // 16
        bank = 2 * (lane * self.pairs + pair)
        return 8 + bank, 9 + bank, local % 16

    def load_lane_state(self, band):
        real_space, imag_space, r = self.band_location(band)
        real = self.memory[real_space]
        imag = self.memory[imag_space]
        state = LaneState()
        for ear in range(EARS):
            for j in range(REFERENCES):
                for t in range(TAPS):
                    address = 24 * r + 12 * ear + 4 * j + t
                    state.weights[ear][j][t] = (signed(real[address], 24), signed(imag[address], 24))
        for j in range(REFERENCES):
            for slot in range(TAPS):
                bank = real if slot < 2 else imag
                state.history[j][slot] = complex_from_word(bank[384 + 6 * r + 2 * j + slot % 2])
        state.noise = real[480 + 2 * r]
        state.presence = real[481 + 2 * r] & 0x1FF
        state.power = imag[480 + 2 * r] | ((imag[481 + 2 * r] & 0x3F) << 32)
        return state

    def store_lane_state(self, band, state):
        real_space, imag_space, r = self.band_location(band)
        real = self.memory[real_space]
        imag = self.memory[imag_space]
        for ear in range(EARS):
            for j in range(REFERENCES):
                for t in range(TAPS):
                    address = 24 * r + 12 * ear + 4 * j + t
                    real[address] = sample_to_word(state.weights[ear][j][t][0])
                    imag[address] = sample_to_word(state.weights[ear][j][t][1])
        for j in range(REFERENCES):
            for slot in range(TAPS):
                bank = real if slot < 2 else imag
                bank[384 + 6 * r + 2 * j + slot % 2] = complex_to_word(state.history[j][slot])
        real[480 + 2 * r] = state.noise & MASK32
        real[481 + 2 * r] = state.presence & 0x1FF
        imag[480 + 2 * r] = state.power & MASK32
        imag[481 + 2 * r] = (state.power >> 32) & 0x3F

    # hop

    def hop(self, samples):
        """Processes one hop; samples[s][m] are 24-bit values. Returns the output packet."""
        h = self.hop_count
        for s in range(HOP):
            for mic in range(MICROPHONES):
                space = 1 if mic in (0, 2) else 2
                base = 0 if mic < 2 else 256
                self.memory[space][base + (16 * h + s) % 256] = sample_to_word(signed(samples[s][mic], 24))

        coef = self.memory[3]
        analysis_window = analysis_window_from_words(coef[0:128])
        synthesis_window = synthesis_window_from_words(coef[128:192])
        twiddles = twiddles_from_words(coef[192:256])

        frames = []
        for mic in range(MICROPHONES):
            space = 1 if mic in (0, 2) else 2
            base = 0 if mic < 2 else 256
            history = self.memory[space]
            frames.append([signed(history[base + (16 * (h + 1) + n) % 256], 24) for n in range(256)])

        spectra = [None] * MICROPHONES
        for pair in range(2):
            spectra[2 * pair], spectra[2 * pair + 1] = analysis_pair(frames[2 * pair], frames[2 * pair + 1], analysis_window, twiddles)
        for mic in range(MICROPHONES):
            for k in range(BANDS):
                self.memory[4][64 * mic + k] = complex_to_word(spectra[mic][k])

        settings = self.settings()
        slot = h % 4
        fbw = self.memory[5]
        ola = self.memory[6]
        left = []
        right = []
        band_traces = []
        for band in range(BANDS):
            x = [spectra[mic][band] for mic in range(MICROPHONES)]
            fixed = [[complex_from_word(fbw[256 * ear + 64 * mic + band]) for mic in range(MICROPHONES)] for ear in range(EARS)]
            steering = [complex_from_word(ola[256 + 64 * j + band]) for j in range(REFERENCES)]
            old_state = self.load_lane_state(band)
            errors, new_state, trace = lane_band(x, fixed, steering, old_state, slot, settings)
            self.store_lane_state(band, new_state)
            left.append(errors[0])
            right.append(errors[1])
            trace["old"] = old_state
            trace["new"] = new_state
            band_traces.append(trace)

        overlap = [[signed(ola[128 * ear + (16 * h + n) % 128], 24) for n in range(FRAME)] for ear in range(EARS)]
        outputs, new_overlap = synthesis(left, right, synthesis_window, twiddles, overlap)
        for ear in range(EARS):
            for n in range(FRAME):
                ola[128 * ear + (16 * h + n) % 128] = sample_to_word(new_overlap[ear][n])

        self.trace = {"hop": h, "spectra": spectra, "bands": band_traces, "left": left, "right": right, "outputs": outputs}
        packet = [header(KIND_OUTPUT, 0, h % 512, 32)]
        for n in range(HOP):
            for ear in range(EARS):
                packet.append(sample_to_word(outputs[ear][n]))
        self.hop_count = (self.hop_count + 1) & MASK32
        return packet

    # packet parser

    def reject(self):
        self.packet_errors = min(self.packet_errors + 1, COUNTER_MAX)

    def feed(self, word):
        """Takes one rx word; returns the tx words it completes."""
        word &= MASK32
        if self.pending is not None:
            kind, space, address, length, action = self.pending
            self.payload.append(word)
            if action == "write":
                index = len(self.payload) - 1
                self.write_word(space, address + index, word)
            if len(self.payload) < length:
                return []
            self.pending = None
            payload = self.payload
            self.payload = []
            if action == "hop":
                return self.hop([[signed(payload[4 * s + m], 24) for m in range(MICROPHONES)] for s in range(HOP)])
            return []

        kind = word >> 28
        space = (word >> 24) & 0xF
        address = (word >> 15) & 0x1FF
        length = word & 0xFF
        if kind == KIND_HOP:
            action = "hop" if length == 64 else "drop"
        elif kind in (KIND_WRITE, KIND_READ):
            size = space_size(space)
            if size is None or address + length > size:
                action = "drop"
            elif kind == KIND_WRITE:
                action = "write"
            else:
                action = "read"
        else:
            action = "drop"

        if action == "drop":
            self.reject()
            if kind == KIND_READ:
                return []
        if action == "read":
            response = [header(KIND_RESPONSE, space, address, length)]
            for index in range(length):
                response.append(self.read_word(space, address + index))
            return response
        if length > 0:
            self.pending = (kind, space, address, length, action)
            self.payload = []
        return []

    def run(self, words):
        tx = []
        for word in words:
            tx.extend(self.feed(word))
        return tx

    def copy(self):
        return copy.deepcopy(self)


# Self-check of the transform against a direct DFT

def _reference_twiddles():
    import math
    words = []
    for k in range(64):
        angle = 2 * math.pi * k / 128
        words.append((round(32767 * math.cos(angle)), round(-32767 * math.sin(angle))))
    return words


def transform_error(twiddles, seed=1):
    """Largest difference between fft128 and a direct DFT over 128, relative to the output's rms."""
    import cmath
    import random
    generator = random.Random(seed)
    values = [(generator.randint(-(1 << 21), 1 << 21), generator.randint(-(1 << 21), 1 << 21)) for _ in range(FRAME)]
    result = fft128(values, twiddles)
    worst = 0.0
    energy = 0.0
    for k in range(FRAME):
        exact = sum(complex(*values[n]) * cmath.exp(-2j * cmath.pi * n * k / FRAME) for n in range(FRAME)) / FRAME
        worst = max(worst, abs(complex(*result[k]) - exact))
        energy += abs(exact) ** 2
    return worst / (energy / FRAME) ** 0.5


if __name__ == "__main__":
    good = transform_error(_reference_twiddles())
    wrong = _reference_twiddles()
    wrong[5] = (wrong[5][0], -wrong[5][1])
    bad = transform_error(wrong)
    print(f"transform error {good:.1e} of rms, with one twiddle conjugated {bad:.1e}")
    if good > 1e-3 or bad <= 1e-3:
        raise SystemExit("transform self-check FAILED")
    print("transform self-check passed")
