"""Subframe sequencer reference model."""

import math
import zlib
from dataclasses import dataclass

import numpy as np

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

BEATS_PER_PASS = 16384
LANES = 4
ROWS = 256
COLUMNS = 256
BEATS_PER_ROW = COLUMNS // LANES
IMAGE_BEATS = ROWS * COLUMNS // 8
MIN_GAP = 128
SEED_PASS = 0
MEASURE_PASS = 21
LAST_PASS_INDEX = 21
MISMATCH_LIMIT = 3
NO_WINDOW_COLOR = 3

ALIGN_LIMIT = 131071
VECTOR_BITS = 20
ROTATE_BITS = 19
PHASE_MASK = 0xFFFF
HALF_TURN = 0x8000

STATUS_BITS = {
    "PROTO_ERR": 0,
    "GAP_ERR": 1,
    "SEQ_ERR": 2,
    "NO_TARGET": 3,
    "STORE_INVALID": 4,
    "GAIN_HOLD": 5,
    "IMAGE_ERR": 6,
    "IMAGE_DROPPED": 7,
    "SUBFRAME_DONE": 8,
    "CORE_RESET": 9,
}

# name: (address, reset value, writable mask, revision B only)
REGISTERS = {
    "CTRL": (0x004, 0x0, 0x1, True),
    "IRQ_ENABLE": (0x00C, 0x0, 0x3FF, False),
    "INIT_GAIN": (0x010, 0x0100, 0xFFFF, False),
    "OUT_EXP": (0x014, 0x0, 0x3F, False),
    "RNG_SEED": (0x018, 0x1, 0xFFFFFFFF, False),
    "NW_FACTOR": (0x040, 0x0100, 0xFFFF, True),
    "NW_BAND": (0x044, 0x0, 0x7, True),
    "NW_WIN_RED": (0x048, 0xFF00FF00, 0xFFFFFFFF, True),
    "NW_WIN_GREEN": (0x04C, 0xFF00FF00, 0xFFFFFFFF, True),
    "NW_WIN_BLUE": (0x050, 0xFF00FF00, 0xFFFFFFFF, True),
}

WINDOW_REGISTERS = ("NW_WIN_RED", "NW_WIN_GREEN", "NW_WIN_BLUE")


# Bit-level helpers

def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate_signed(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    clamped = np.clip(value, low, high)
    return clamped, clamped != value


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    in_phase = wrap_signed(words & 0xFFFF, 16)
    quadrature = wrap_signed((words >> 16) & 0xFFFF, 16)
    return in_phase, quadrature


def pack_samples(in_phase, quadrature):
    in_phase = np.asarray(in_phase, dtype=np.int64) & 0xFFFF
    quadrature = np.asarray(quadrature, dtype=np.int64) & 0xFFFF
    return ((quadrature << 16) | in_phase).astype(np.uint32)


def integer_sqrt(value):
    value = np.asarray(value, dtype=np.int64)
    root = np.floor(np.sqrt(value.astype(np.float64))).astype(np.int64)

    # Correct the float estimate by one step either way.
    root -= (root * root > value).astype(np.int64)
    root += ((root + 1) * (root + 1) <= value).astype(np.int64)
    return root


# Alignment and quadrant fold

def align(mantissa, exponent):
    mantissa = np.asarray(mantissa, dtype=np.int64)
    exponent = np.asarray(exponent, dtype=np.int64)
    left = np.maximum(exponent, 0)
    right = np.maximum(-exponent, 0)
    value = (mantissa << left) >> right
    clamped = np.clip(value, -ALIGN_LIMIT, ALIGN_LIMIT)
    return clamped, clamped != value


def fold(value_i, value_q):
    value_i = np.asarray(value_i, dtype=np.int64)
    value_q = np.asarray(value_q, dtype=np.int64)
    negative = value_i < 0
    x = np.where(negative, -value_i, value_i)
    y = np.where(negative, -value_q, value_q)
    z = np.where(negative, HALF_TURN, 0).astype(np.int64)
    return x, y, z


# Vectoring CORDIC

def vectoring(x, y, z, iterations=16):
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    z = np.asarray(z, dtype=np.int64)
    for i in range(iterations):
        step_x = y >> i
        step_y = x >> i
        up = y >= 0
        x = wrap_signed(np.where(up, x + step_x, x - step_x), VECTOR_BITS)
        y = wrap_signed(np.where(up, y - step_y, y + step_y), VECTOR_BITS)
        z = np.where(up, z + ATAN_TABLE[i], z - ATAN_TABLE[i]) & PHASE_MASK
    return x, z


# Intensity

def intensity(magnitude):
    magnitude16 = np.minimum(np.asarray(magnitude, dtype=np.int64) >> 3, 65535)
    return magnitude16, (magnitude16 * magnitude16) >> 16


# Target plus error and square root

def target_root(target, error):
    total = np.maximum(np.asarray(target, dtype=np.int64) + error, 0)
    return integer_sqrt(total << 8)


# Gain multiply

def gain_multiply(root, gain):
    product = (np.asarray(root, dtype=np.int64) * gain) >> 8
    return np.minimum(product, 65535), product > 65535


# Amplitude select

def window_fields(register):
    return register & 0xFF, (register >> 8) & 0xFF, (register >> 16) & 0xFF, (register >> 24) & 0xFF


def window_distance(column, row, window):
    x0, x1, y0, y1 = window
    column = np.asarray(column, dtype=np.int64)
    row = np.asarray(row, dtype=np.int64)
    distance = np.maximum(x0 - column, column - x1)
    distance = np.maximum(distance, y0 - row)
    distance = np.maximum(distance, row - y1)
    return np.maximum(distance, 0)


def noise_amplitude(magnitude16, factor):
    return np.minimum((np.asarray(magnitude16, dtype=np.int64) * factor) >> 8, 65535)


def blend_amplitude(amplitude, noise, distance, band):
    amplitude = np.asarray(amplitude, dtype=np.int64)
    blended = amplitude + (((noise - amplitude) * distance) >> band)
    outside = np.where(distance >= (1 << band), noise, blended)
    return np.where(distance == 0, amplitude, outside)


def amplitude_select(revision, amplitude, magnitude16, column, row, color,
                     enable=False, window=(0, 255, 0, 255), factor=0x100, band=0):
    if revision == "a" or not enable or color == NO_WINDOW_COLOR:
        return np.asarray(amplitude, dtype=np.int64)
    distance = window_distance(column, row, window)
    noise = noise_amplitude(magnitude16, factor)
    return blend_amplitude(amplitude, noise, distance, band)


# Rotation phase

def rotation_phase(pass_index, first_subframe, random_phase, stored_phase, measured_phase):
    if pass_index != SEED_PASS:
        return np.asarray(measured_phase, dtype=np.int64)
    seed = random_phase if first_subframe else stored_phase
    return (np.asarray(seed, dtype=np.int64) & 63) << 10


# Rotating CORDIC

def rotating(amplitude, phase, iterations=16):
    phase = np.asarray(phase, dtype=np.int64) & PHASE_MASK
    quadrant = phase >> 14
    flip = (quadrant == 1) | (quadrant == 2)
    z = wrap_signed(np.where(flip, phase - HALF_TURN, phase), 16)
    x = np.asarray(amplitude, dtype=np.int64) + np.zeros_like(z)
    y = np.zeros_like(x)
    for i in range(iterations):
        step_x = y >> i
        step_y = x >> i
        positive = z >= 0
        x = wrap_signed(np.where(positive, x - step_x, x + step_x), ROTATE_BITS)
        y = wrap_signed(np.where(positive, y + step_y, y - step_y), ROTATE_BITS)
        z = wrap_signed(np.where(positive, z - ATAN_TABLE[i], z + ATAN_TABLE[i]), 16)
    return x, y, flip


# Output

def output(x, y, flip):
    x = np.where(flip, -x, x)
    y = np.where(flip, -y, y)
    out_i, saturated_i = saturate_signed((x + 1) >> 1, 16)
    out_q, saturated_q = saturate_signed((y + 1) >> 1, 16)
    return out_i, out_q, saturated_i | saturated_q


# New error

def new_error(power, scale, error, target):
    normalized = np.minimum((np.asarray(power, dtype=np.int64) * scale) >> 12, 4095)
    return saturate_signed(error + np.asarray(target, dtype=np.int64) - normalized, 10)


# Gain and scale

def gain_and_scale(intensity_sum, target_sum):
    if intensity_sum == 0 or target_sum == 0:
        return None
    ratio = min((intensity_sum << 16) // target_sum, (1 << 32) - 1)
    gain = math.isqrt(ratio)
    scale = min((target_sum << 12) // intensity_sum, 65535)
    return gain, scale


# Xorshift generator

def xorshift_step(state):
    state = np.asarray(state, dtype=np.uint32)
    state = state ^ (state << np.uint32(13))
    state = state ^ (state >> np.uint32(17))
    return state ^ (state << np.uint32(5))


def apply_matrix(columns, states):
    result = np.zeros_like(states)
    for bit in range(32):
        select = (states >> np.uint32(bit)) & np.uint32(1)
        result ^= select * columns[bit]
    return result


def xorshift_states(seed, count):
    """Return the states after each of count steps from seed.

    The generator is linear over GF(2), so the sequence is filled by
    doubling: the first k states times the matrix M^k give the next k.
    """
    states = np.empty(count, dtype=np.uint32)
    if count == 0:
        return states
    states[0] = xorshift_step(np.uint32(seed & 0xFFFFFFFF))
    columns = xorshift_step(np.uint32(1) << np.arange(32, dtype=np.uint32))
    filled = 1
    while filled < count:
        take = min(filled, count - filled)
        states[filled:filled + take] = apply_matrix(columns, states[:take])
        columns = apply_matrix(columns, columns)
        filled += take
    return states


def random_phase(seed, beats):
    states = xorshift_states(seed if seed & 0xFFFFFFFF else 1, beats)
    shifts = np.arange(LANES, dtype=np.uint32) * np.uint32(8)
    return ((states[:, None] >> shifts) & np.uint32(63)).astype(np.int64)


# Pass-level state

@dataclass
class Image:
    pixels: np.ndarray
    color: int
    total: int


@dataclass
class PassResult:
    east_data: np.ndarray
    east_exp: int
    east_tag: int
    saturated: np.ndarray
    events: frozenset
    intensity_sum: object
    gain: int
    scale: int
    first_subframe: bool

    def crc(self):
        return zlib.crc32(self.east_data.astype("<u4").tobytes())


def image_beats(pixels):
    pixels = np.ascontiguousarray(pixels, dtype=np.uint8).reshape(IMAGE_BEATS, 8)
    return pixels.view("<u8").ravel()


class SubframeSequencerModel:
    def __init__(self, revision="a", iterations=16):
        if revision not in ("a", "b"):
            raise ValueError(f"unknown revision {revision!r}")
        if not 1 <= iterations <= len(ATAN_TABLE):
            raise ValueError(f"iterations {iterations} out of range")
        self.revision = revision
        self.iterations = iterations
        self.store_error = np.zeros((ROWS, COLUMNS), dtype=np.int64)
        self.store_phase = np.zeros((ROWS, COLUMNS), dtype=np.int64)
        self.apb_reset()
        self._reset_core_state()

    # Resets

    def apb_reset(self):
        self.registers = {name: reset for name, (_, reset, _, _) in REGISTERS.items()}
        if self.revision == "a":
            for name, (_, _, _, only_b) in REGISTERS.items():
                if only_b:
                    self.registers[name] = 0
        self.status = 0
        self.sat_count = 0

    def core_reset(self):
        self._reset_core_state()
        self.status |= 1 << STATUS_BITS["CORE_RESET"]

    def _reset_core_state(self):
        self.gain = 0
        self.scale = 0
        self.intensity_sum = 0
        self.store_valid = False
        self.front = None
        self.back = None
        self.mismatches = 0
        self.target = None
        self.previous_index = None
        self.previous_beats = None
        self._load_words = []
        self._load_skipping = False

    # Registers

    def write_register(self, name, value):
        if name == "STATUS":
            self.status &= ~value
            return
        _, _, mask, only_b = REGISTERS[name]
        if only_b and self.revision == "a":
            return
        self.registers[name] = value & mask

    def read_register(self, name):
        if name == "STATUS":
            return self.status
        if name == "SAT_COUNT":
            return self.sat_count
        if name in ("GAIN", "SCALE"):
            return getattr(self, name.lower())
        if name == "ISUM":
            return self.intensity_sum
        return self.registers[name]

    @property
    def tgt_tready(self):
        return self.back is None

    # Target loading

    def load_stream(self, tdata, tlast, tuser):
        """Offer AXI4-Stream beats and return how many were taken and the events.

        Beats stop being taken once a complete image waits in the back
        buffer, because tgt_tready is then low.
        """
        events = set()
        taken = 0
        for data, last, user in zip(tdata, tlast, tuser):
            if self.back is not None:
                break
            taken += 1
            last = bool(last)

            # Skip to the end of a broken image
            if self._load_skipping:
                self._load_skipping = not last
                continue

            self._load_words.append(int(data))
            count = len(self._load_words)
            if count == IMAGE_BEATS and last:
                self._complete_image(int(user) & 3)
            elif last:
                self._load_words = []
                events.add("IMAGE_ERR")
            elif count == IMAGE_BEATS:
                self._load_words = []
                self._load_skipping = True
                events.add("IMAGE_ERR")

        self._post(events)
        return taken, frozenset(events)

    def load_image(self, pixels, color):
        tdata = image_beats(pixels)
        tlast = np.zeros(IMAGE_BEATS, dtype=bool)
        tlast[-1] = True
        tuser = np.full(IMAGE_BEATS, color)
        return self.load_stream(tdata, tlast, tuser)

    def _complete_image(self, color):
        words = np.array(self._load_words, dtype="<u8")
        pixels = words.view(np.uint8).reshape(ROWS, COLUMNS).astype(np.int64)
        self.back = Image(pixels, color, int(pixels.sum()) & 0xFFFFFF)
        self.mismatches = 0
        self._load_words = []

    # Field start

    def _start_field(self, color):
        events = set()
        if self.back is not None:
            if self.back.color == color and color != NO_WINDOW_COLOR:
                self.front = self.back
                self.back = None
                self.mismatches = 0
            else:
                self.mismatches += 1
                if self.mismatches == MISMATCH_LIMIT:
                    self.back = None
                    self.mismatches = 0
                    events.add("IMAGE_DROPPED")
        if self.front is not None and self.front.color == color and color != NO_WINDOW_COLOR:
            self.target = self.front
        else:
            self.target = None
            events.add("NO_TARGET")
        return events

    # Pass start checks

    def _check_start(self, pass_index, idle_cycles):
        events = set()
        if self.previous_beats is not None and self.previous_beats < BEATS_PER_PASS:
            events.add("PROTO_ERR")
        if idle_cycles < MIN_GAP:
            events.add("GAP_ERR")
        if pass_index > LAST_PASS_INDEX:
            events.add("SEQ_ERR")
        elif self.previous_index is not None:
            expected = 0 if self.previous_index == LAST_PASS_INDEX else self.previous_index + 1
            if pass_index != expected:
                events.add("SEQ_ERR")
        return events

    # One pass

    def run_pass(self, data, exponent, tag, idle_cycles=MIN_GAP):
        words = np.asarray(data, dtype=np.uint32)
        beats = words.shape[0]
        if words.shape != (beats, LANES) or not 1 <= beats <= BEATS_PER_PASS:
            raise ValueError(f"a pass needs 1 to {BEATS_PER_PASS} beats of {LANES} samples")
        exponent = wrap_signed(np.asarray(exponent, dtype=np.int64) & 63, 6)
        if exponent.shape != (beats,):
            raise ValueError("one exponent per beat is needed")
        pass_index = tag & 31
        received_first = bool(tag & 0x20)
        color = (tag >> 6) & 3
        events = self._check_start(pass_index, idle_cycles)

        # Decide the field's target
        if pass_index == SEED_PASS and received_first:
            events |= self._start_field(color)

        # Force a first subframe while the store is not valid
        first = received_first or not self.store_valid
        if not self.store_valid and not received_first:
            events.add("STORE_INVALID")

        # Locate every sample
        beat = np.arange(beats)
        row = np.repeat((beat // BEATS_PER_ROW)[:, None], LANES, axis=1)
        column = LANES * (beat % BEATS_PER_ROW)[:, None] + np.arange(LANES)

        # Gather target, error and seed phase
        if self.target is None:
            target = np.zeros((beats, LANES), dtype=np.int64)
        else:
            target = self.target.pixels[row, column]
        if first:
            error = np.zeros((beats, LANES), dtype=np.int64)
            stored_phase = np.zeros((beats, LANES), dtype=np.int64)
        else:
            error = self.store_error[row, column]
            stored_phase = self.store_phase[row, column]
        if first and pass_index == SEED_PASS:
            in_phase = random_phase(self.registers["RNG_SEED"], beats)
        else:
            in_phase = np.zeros((beats, LANES), dtype=np.int64)

        # Choose the gain
        if first and pass_index in (0, 1):
            gain = self.registers["INIT_GAIN"]
        else:
            gain = self.gain
        scale = self.scale

        # Measure magnitude and phase
        mantissa_i, mantissa_q = unpack_samples(words)
        value_i, saturated_i = align(mantissa_i, exponent[:, None])
        value_q, saturated_q = align(mantissa_q, exponent[:, None])
        x, y, z = fold(value_i, value_q)
        magnitude, measured_phase = vectoring(x, y, z, self.iterations)
        magnitude16, power = intensity(magnitude)

        # Form the amplitude
        root = target_root(target, error)
        amplitude, saturated_gain = gain_multiply(root, gain)
        window = window_fields(self.registers[WINDOW_REGISTERS[color]]) if color < 3 else None
        amplitude = amplitude_select(
            self.revision, amplitude, magnitude16, column, row, color,
            enable=bool(self.registers["CTRL"] & 1), window=window,
            factor=self.registers["NW_FACTOR"], band=self.registers["NW_BAND"])

        # Rebuild the sample
        phase = rotation_phase(pass_index, first, in_phase, stored_phase, measured_phase)
        x, y, flip = rotating(amplitude, phase, self.iterations)
        out_i, out_q, saturated_out = output(x, y, flip)
        saturated = saturated_i | saturated_q | saturated_gain | saturated_out

        # Write the store in the measure pass
        if pass_index == MEASURE_PASS:
            updated, saturated_error = new_error(power, scale, error, target)
            saturated |= saturated_error
            self._write_store(beats, row, column, updated, measured_phase >> 10)
            if beats == BEATS_PER_PASS:
                self.store_valid = True
                events.add("SUBFRAME_DONE")

        # Sum the intensity and update gain and scale
        total = None
        if beats == BEATS_PER_PASS:
            partial = power.sum(axis=0) & ((1 << 30) - 1)
            total = int(partial.sum()) & 0xFFFFFFFF
            self.intensity_sum = total
            if pass_index >= 1:
                target_sum = 0 if self.target is None else self.target.total
                update = gain_and_scale(total, target_sum)
                if update is None:
                    events.add("GAIN_HOLD")
                else:
                    self.gain, self.scale = update

        self.previous_index = pass_index
        self.previous_beats = beats
        self.sat_count = min(self.sat_count + int(saturated.sum()), 0xFFFFFFFF)
        self._post(events)

        return PassResult(
            east_data=pack_samples(out_i, out_q),
            east_exp=self.registers["OUT_EXP"],
            east_tag=tag & 0xFF,
            saturated=saturated,
            events=frozenset(events),
            intensity_sum=total,
            gain=gain,
            scale=scale,
            first_subframe=first,
        )

    def _write_store(self, beats, row, column, error, phase):
        # A store word leaves only once its eighth pixel is known, so a short
        # pass writes whole groups of eight beats.
        written = (beats // 8) * 8
        rows = row[:written]
        columns = column[:written]
        self.store_error[rows, columns] = error[:written]
        self.store_phase[rows, columns] = phase[:written]

    def _post(self, events):
        for name in events:
            self.status |= 1 << STATUS_BITS[name]
