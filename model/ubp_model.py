# Bit-exact model of laredo-ubp

from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

SAMPLES = 2048
BEATS = 512
BRICKS = 4
BRICK_SIZE = (16, 16, 8)
BRICK_VOXELS = 2048
LANES = 2

POSITION_BITS = 21
ORIGIN_BITS = 13
POSITION_SCALE = 256
DISTANCE_LIMIT = 1 << 40
INDEX_LIMIT = 2047
TERM_MIN = -(1 << 15)
TERM_MAX = (1 << 15) - 1
SUM_MIN = -(1 << 31)
SUM_MAX = (1 << 31) - 1

# Start the voxel banks nonzero, as they are undefined at power-up, so that a missed overwrite shows
POWER_UP_SUM = 0x5A5A5A5A

SOUND_SHIFT = 14
FRACTION_BITS = 6
WEIGHT_SHIFT = 15


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(values, low, high):
    return np.clip(values, low, high)


# Register and memory words

@dataclass
class Registers:
    nchan: int
    sound: int
    term_shift: int
    origins: list


def pack_origin(ox, oy, oz):
    mask = (1 << ORIGIN_BITS) - 1
    return (ox & mask) | ((oy & mask) << 16), oz & mask


def unpack_origin(xy_word, z_word):
    return (sign_extend(xy_word, ORIGIN_BITS),
            sign_extend(xy_word >> 16, ORIGIN_BITS),
            sign_extend(z_word, ORIGIN_BITS))


def pack_registers(registers):
    words = [registers.nchan & 0x3FF, registers.sound & 0xFFFF, registers.term_shift & 0xF]
    for origin in registers.origins:
        words.extend(pack_origin(*origin))
    return words


def unpack_registers(words):
    if len(words) != 3 + 2 * BRICKS:
        raise ValueError(f"expected {3 + 2 * BRICKS} register words, got {len(words)}")
    origins = [unpack_origin(words[3 + 2 * b], words[4 + 2 * b]) for b in range(BRICKS)]
    return Registers(nchan=words[0] & 0x3FF, sound=words[1] & 0xFFFF,
                     term_shift=words[2] & 0xF, origins=origins)


def pack_position(px, py, pz):
    mask = (1 << POSITION_BITS) - 1
    return (px & mask) | ((py & mask) << 21) | ((pz & mask) << 42)


def unpack_position(word):
    return tuple(sign_extend(word >> (21 * axis), POSITION_BITS) for axis in range(3))


def pack_weights(weights):
    word = 0
    for brick, weight in enumerate(weights):
        if not 0 <= weight <= 0xFFFF:
            raise ValueError(f"weight {weight} does not fit 16 bits")
        word |= weight << (16 * brick)
    return word


def unpack_weights(word):
    return tuple((word >> (16 * brick)) & 0xFFFF for brick in range(BRICKS))


def pack_beat(samples, last):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (int(sample) & 0xFFFF) << (16 * lane)
    return word | (int(bool(last)) << 64)


def unpack_beat(word):
    samples = [sign_extend(word >> (16 * lane), 16) for lane in range(4)]
    return samples, bool(word >> 64)


# Ingest

@dataclass
class Channel:
    samples: np.ndarray
    beats: int
    short: bool = False
    long: bool = False


def channel_beats(samples, last_beat=BEATS - 1):
    samples = list(samples)
    if len(samples) != 4 * (last_beat + 1):
        raise ValueError("a channel of n beats takes 4n samples")
    return [pack_beat(samples[4 * beat:4 * beat + 4], beat == last_beat)
            for beat in range(last_beat + 1)]


def ingest(beats):
    channels = []
    current = []
    consumed = 0
    dropping = False
    for word in beats:
        samples, last = unpack_beat(word)
        consumed += 1

        # drop the tail of a long channel up to its tlast
        if dropping:
            if last:
                channels[-1].beats = consumed
                consumed = 0
                dropping = False
            continue

        current.extend(samples)
        if last or len(current) == SAMPLES:
            short = len(current) < SAMPLES
            filled = np.zeros(SAMPLES, dtype=np.int64)
            filled[:len(current)] = current
            channels.append(Channel(filled, consumed, short=short, long=not last))
            dropping = not last
            if not dropping:
                consumed = 0
            current = []

    if current or dropping:
        raise ValueError("stream ends inside a channel")
    return channels


def back_projection_term(samples, shift):
    s = np.asarray(samples, dtype=np.int64)
    if s.shape != (SAMPLES,):
        raise ValueError("a channel has 2048 samples")
    following = np.concatenate([s[1:], s[-1:]])
    preceding = np.concatenate([s[:1], s[:-1]])
    k = np.arange(SAMPLES, dtype=np.int64)
    raw = 2 * s - k * (following - preceding)
    return saturate(raw >> shift, TERM_MIN, TERM_MAX)


# Geometry

def voxel_offsets():
    n = np.arange(BRICK_VOXELS, dtype=np.int64)
    return n % 16, (n // 16) % 16, n // 256


def squared_distance(origin, position):
    i, j, k = voxel_offsets()
    ox, oy, oz = (int(value) for value in origin)
    px, py, pz = (int(value) for value in position)
    ex = POSITION_SCALE * (ox + i) - px
    ey = POSITION_SCALE * (oy + j) - py
    ez = POSITION_SCALE * (oz + k) - pz
    return ex * ex + ey * ey + ez * ez


def squared_distance_walk(origin, position, lanes=LANES):
    """D for voxels 0 to 2047 by first and second differences, with each lane stepping x by lanes."""
    ox, oy, oz = origin
    px, py, pz = position
    scale = POSITION_SCALE
    result = [0] * BRICK_VOXELS

    # second differences are constant along each axis
    second_x = 2 * (scale * lanes) ** 2
    second_yz = 2 * scale * scale

    for lane in range(lanes):
        ex0 = scale * (ox + lane) - px
        ey0 = scale * oy - py
        ez0 = scale * oz - pz
        plane = ex0 * ex0 + ey0 * ey0 + ez0 * ez0
        step_z = 2 * scale * ez0 + scale * scale
        step_y0 = 2 * scale * ey0 + scale * scale
        step_x0 = 2 * scale * lanes * ex0 + (scale * lanes) ** 2
        for k in range(BRICK_SIZE[2]):
            row = plane
            step_y = step_y0
            for j in range(BRICK_SIZE[1]):
                value = row
                step_x = step_x0
                for i in range(lane, BRICK_SIZE[0], lanes):
                    result[i + 16 * j + 256 * k] = value
                    value += step_x
                    step_x += second_x
                row += step_y
                step_y += second_yz
            plane += step_z
            step_z += second_yz
    return result


def isqrt(values):
    values = np.asarray(values, dtype=np.int64)
    if np.any(values < 0) or np.any(values >= 1 << 52):
        raise ValueError("isqrt takes 0 to 2^52 - 1")
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)

    # correct the floating-point estimate to the exact floor
    while True:
        high = root * root > values
        low = (root + 1) * (root + 1) <= values
        if not (high.any() or low.any()):
            return root
        root = root - high + low


def sample_index(distance_sq, sound):
    distance_sq = np.asarray(distance_sq, dtype=np.int64)
    d = isqrt(distance_sq)
    q = (d * int(sound)) >> SOUND_SHIFT
    index = q >> FRACTION_BITS
    fraction = q & ((1 << FRACTION_BITS) - 1)
    valid = (distance_sq < DISTANCE_LIMIT) & (index < INDEX_LIMIT)
    return index, fraction, valid


# Interpolation, weight and sum

def interpolate(terms, index, fraction, valid):
    terms = np.asarray(terms, dtype=np.int64)
    safe = np.where(valid, index, 0)
    lower = terms[safe]
    upper = terms[safe + 1]
    value = 64 * lower + fraction * (upper - lower)
    return np.where(valid, value, 0)


def apply_weight(value, weight):
    return (np.asarray(value, dtype=np.int64) * int(weight)) >> WEIGHT_SHIFT


def accumulate(sums, update, first):
    update = np.asarray(update, dtype=np.int64)
    if first:
        return update.copy()
    total = np.asarray(sums, dtype=np.int64) + update
    # The specification's shift keeps 512 channels inside 32 bits, so the
    # sum has no saturation and leaving the range is a fault of the input.
    if np.any(total > SUM_MAX) or np.any(total < SUM_MIN):
        raise ValueError("a voxel sum leaves the 32-bit range")
    return total


# Channels and passes

@dataclass
class ChannelUpdate:
    updates: np.ndarray
    valid: np.ndarray
    index: np.ndarray


def channel_update(terms, position, weights, registers):
    updates = np.zeros((BRICKS, BRICK_VOXELS), dtype=np.int64)
    valid = np.zeros((BRICKS, BRICK_VOXELS), dtype=bool)
    index = np.zeros((BRICKS, BRICK_VOXELS), dtype=np.int64)
    for brick in range(BRICKS):
        distance_sq = squared_distance(registers.origins[brick], position)
        index[brick], fraction, valid[brick] = sample_index(distance_sq, registers.sound)
        value = interpolate(terms, index[brick], fraction, valid[brick])
        updates[brick] = apply_weight(value, weights[brick])
    return ChannelUpdate(updates, valid, index)


@dataclass
class PassResult:
    sums: np.ndarray
    out_of_range: int
    indices: list = field(default_factory=list)
    valid: list = field(default_factory=list)


def run_pass(registers, position_words, weight_words, channels, stale=None):
    # start from what the voxel banks held, which the first channel overwrites
    if stale is None:
        stale = np.full(BRICKS * BRICK_VOXELS, POWER_UP_SUM, dtype=np.int64)
    sums = np.asarray(stale, dtype=np.int64).reshape(BRICKS, BRICK_VOXELS)
    result = PassResult(sums, 0)
    for number, channel in enumerate(channels):
        terms = back_projection_term(channel.samples, registers.term_shift)
        position = unpack_position(position_words[number])
        weights = unpack_weights(weight_words[number])
        update = channel_update(terms, position, weights, registers)
        sums = accumulate(sums, update.updates, first=number == 0)
        result.out_of_range += int((~update.valid).sum())
        result.indices.append(update.index)
        result.valid.append(update.valid)
    result.sums = sums.reshape(-1)
    return result


def run_stream(register_words, position_words, weight_sets, beats, passes):
    registers = unpack_registers(register_words)
    channels = ingest(beats)
    if len(channels) != passes * registers.nchan:
        raise ValueError(f"stream holds {len(channels)} channels, expected {passes * registers.nchan}")
    results = []
    stale = None
    for number in range(passes):
        group = channels[number * registers.nchan:(number + 1) * registers.nchan]
        results.append(run_pass(registers, position_words, weight_sets[number], group, stale))
        stale = results[-1].sums
    return results, channels


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word) & mask:0{digits}x}\n")


def load_case(directory):
    directory = Path(directory)
    register_words = read_hex(directory / "regs.hex")
    meta = read_hex(directory / "meta.hex")
    beats = read_hex(directory / "stream.hex")
    if meta[0] != len(beats):
        raise ValueError(f"meta.hex gives {meta[0]} beats, stream.hex holds {len(beats)}")
    passes = meta[1]
    weight_sets = [read_hex(directory / f"wgt{number}.hex") for number in range(2)]
    results, channels = run_stream(register_words, read_hex(directory / "pos.hex"),
                                   weight_sets, beats, passes)
    if len(channels) != meta[2]:
        raise ValueError(f"meta.hex gives {meta[2]} channels, the stream holds {len(channels)}")
    expected = [read_hex(directory / f"expect{number}.hex") for number in range(2)]
    return results, expected


def sums_to_words(sums):
    return [int(value) & 0xFFFFFFFF for value in sums]
