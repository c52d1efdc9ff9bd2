# Reference workload of laredo-ubp

from dataclasses import dataclass

import numpy as np

import ubp_model as ubp

DETECTORS = 512
RADIUS_MM = 40.0
PITCH_MM = 0.1
SAMPLING_MHZ = 40.0
SPEED_MM_PER_US = 1.5

RADIUS = RADIUS_MM / PITCH_MM
SAMPLES_PER_VOXEL = SAMPLING_MHZ * PITCH_MM / SPEED_MM_PER_US
SOUND = round(SAMPLES_PER_VOXEL * 4096)
TERM_SHIFT = 7

# Four bricks two by two around the centre of the hemisphere
ORIGINS = [(-16, -16, -4), (0, -16, -4), (-16, 0, -4), (0, 0, -4)]

# Gaussian absorbers: centre (voxels), width (voxels), peak of the pressure pulse at 40 mm (counts)
ABSORBERS = [
    ((-8.0, -5.0, 0.5), 0.8, 1000.0),
    ((7.0, 9.0, -1.0), 1.2, 800.0),
    ((3.0, -11.0, 2.0), 0.6, 850.0),
]
NOISE_SPAN = 4


# Deterministic random numbers

def splitmix64(counter):
    z = np.asarray(counter, dtype=np.uint64) + np.uint64(0x9E3779B97F4A7C15)
    z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return z ^ (z >> np.uint64(31))


def random_integers(seed, count, low, high):
    """count integers in low to high; the stream depends on seed only, never on numpy's generators."""
    counter = (np.uint64(seed) << np.uint64(32)) + np.arange(count, dtype=np.uint64)
    span = np.uint64(high - low + 1)
    return (splitmix64(counter) % span).astype(np.int64) + low


# Detector array

def detector_positions():
    """Detector centres in voxels, the pole first and the rim (z = 0) last."""
    number = np.arange(DETECTORS)
    z = RADIUS * (1.0 - number / (DETECTORS - 1))
    ring = np.sqrt(np.maximum(RADIUS * RADIUS - z * z, 0.0))
    azimuth = number * np.pi * (3.0 - np.sqrt(5.0))
    return np.stack([ring * np.cos(azimuth), ring * np.sin(azimuth), z], axis=1)


def quantize_positions(positions):
    return np.rint(np.asarray(positions) * ubp.POSITION_SCALE).astype(np.int64)


def brick_centre(origin):
    return np.array(origin, dtype=float) + (np.array(ubp.BRICK_SIZE, dtype=float) - 1.0) / 2.0


def solid_angles(positions, origins):
    # every detector stands for an equal share of the hemisphere and faces its centre
    area = 2.0 * np.pi * RADIUS * RADIUS / DETECTORS
    normals = -positions / np.linalg.norm(positions, axis=1, keepdims=True)
    angles = np.zeros((len(positions), len(origins)))
    for brick, origin in enumerate(origins):
        offset = brick_centre(origin) - positions
        distance = np.linalg.norm(offset, axis=1)
        cosine = np.einsum("ij,ij->i", normals, offset) / distance
        angles[:, brick] = area * cosine / distance ** 2
    return angles


def array_weights():
    """Real weights of every detector for the workload bricks, the largest at 65535/65536."""
    angles = solid_angles(detector_positions(), ORIGINS)
    return angles / angles.max() * (65535.0 / 65536.0)


def quantize_weights(weights):
    return np.rint(np.asarray(weights) * 65536.0).astype(np.int64)


# Traces

def synthetic_trace(position, seed, absorbers=ABSORBERS):
    """Raw samples of a detector at position (voxels): Gaussian absorbers plus small noise."""
    time = np.arange(ubp.SAMPLES, dtype=float)
    signal = np.zeros(ubp.SAMPLES)

    # add the bipolar pulse of each absorber, scaled as 1/r
    for centre, width, peak in absorbers:
        distance = np.linalg.norm(np.asarray(position, dtype=float) - np.asarray(centre))
        arrival = distance * SAMPLES_PER_VOXEL
        sigma = width * SAMPLES_PER_VOXEL
        offset = (arrival - time) / sigma
        signal += peak * np.exp(0.5) * (RADIUS / distance) * offset * np.exp(-0.5 * offset * offset)

    # add noise as a sum of four uniform integers
    noise = random_integers(seed, 4 * ubp.SAMPLES, -NOISE_SPAN, NOISE_SPAN)
    noise = noise.reshape(4, ubp.SAMPLES).sum(axis=0)
    return np.clip(np.rint(signal).astype(np.int64) + noise, ubp.TERM_MIN, ubp.TERM_MAX)


# Workload passes

@dataclass
class Workload:
    registers: ubp.Registers
    detectors: np.ndarray
    positions: np.ndarray
    position_words: list
    weights: np.ndarray
    weight_words: list
    traces: np.ndarray


def spread_channels(count):
    return np.rint(np.linspace(0, DETECTORS - 1, count)).astype(int)


def reference_workload(count=32):
    detectors = spread_channels(count)
    positions = detector_positions()[detectors]
    weights = array_weights()[detectors]
    quantized = quantize_positions(positions)
    weight_ints = quantize_weights(weights)
    traces = np.stack([synthetic_trace(positions[c], 1000 + int(detectors[c])) for c in range(count)])
    registers = ubp.Registers(nchan=count, sound=SOUND, term_shift=TERM_SHIFT, origins=list(ORIGINS))
    return Workload(
        registers=registers,
        detectors=detectors,
        positions=positions,
        position_words=[ubp.pack_position(*map(int, row)) for row in quantized],
        weights=weights,
        weight_words=[ubp.pack_weights([int(value) for value in row]) for row in weight_ints],
        traces=traces,
    )
