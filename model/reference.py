# Floating-point back-projection and error bound

import sys
import time
from dataclasses import dataclass

import numpy as np

import ubp_model as ubp
import workload as wl


@dataclass
class Comparison:
    model: np.ndarray
    reference: np.ndarray
    bound: np.ndarray
    ambiguous: int
    disagreements: int

    @property
    def error(self):
        return np.abs(self.model - self.reference)

    @property
    def holds(self):
        return self.disagreements == 0 and bool(np.all(self.error <= self.bound))


def reference_terms(samples, shift):
    s = np.asarray(samples, dtype=float)
    following = np.concatenate([s[1:], s[-1:]])
    preceding = np.concatenate([s[:1], s[:-1]])
    k = np.arange(ubp.SAMPLES, dtype=float)
    return np.clip((2.0 * s - k * (following - preceding)) / 2.0 ** shift, ubp.TERM_MIN, ubp.TERM_MAX)


def voxel_positions(origin):
    i, j, k = ubp.voxel_offsets()
    return np.stack([origin[0] + i, origin[1] + j, origin[2] + k], axis=1).astype(float)


def index_error(distance, sound, position_error):
    """Bound on |q/64 - tau| in samples for a voxel at distance (voxels) from its detector."""
    scale = sound / 4096.0
    return (scale * (position_error + 1.0 / ubp.POSITION_SCALE)
            + distance * abs(scale - wl.SAMPLES_PER_VOXEL) + 1.0 / 64.0)


def compare(workload):
    """Model and floating-point sums of one pass, with the bound on their difference for each voxel."""
    registers = workload.registers
    channels = [ubp.Channel(trace, ubp.BEATS) for trace in workload.traces]
    result = ubp.run_pass(registers, workload.position_words, workload.weight_words, channels)

    reference = np.zeros((ubp.BRICKS, ubp.BRICK_VOXELS))
    bound = np.zeros((ubp.BRICKS, ubp.BRICK_VOXELS))
    ambiguous = 0
    disagreements = 0
    for channel, trace in enumerate(workload.traces):
        terms = reference_terms(trace, registers.term_shift)
        slopes = np.abs(np.diff(terms))
        position = np.asarray(workload.positions[channel])
        quantized = np.array(ubp.unpack_position(workload.position_words[channel])) / ubp.POSITION_SCALE
        position_error = float(np.linalg.norm(quantized - position))
        weights_int = np.array(ubp.unpack_weights(workload.weight_words[channel]))
        weight_error = np.abs(weights_int / 65536.0 - workload.weights[channel])

        for brick in range(ubp.BRICKS):
            distance = np.linalg.norm(voxel_positions(registers.origins[brick]) - position, axis=1)
            tau = distance * wl.SAMPLES_PER_VOXEL
            limit = index_error(distance, registers.sound, position_error)
            if np.any(limit >= 0.5):
                raise ValueError("index error bound too large for the three-segment slope window")

            # skip voxels whose range decision can differ between model and reference
            unsure = np.abs(tau - ubp.INDEX_LIMIT) <= limit
            ambiguous += int(unsure.sum())
            inside = tau < ubp.INDEX_LIMIT
            model_inside = result.valid[channel][brick]
            disagreements += int(np.sum((inside != model_inside) & ~unsure))

            # interpolate the exact terms at the exact index
            lower = np.clip(np.floor(tau).astype(np.int64), 0, ubp.INDEX_LIMIT - 1)
            part = tau - lower
            value = terms[lower] * (1.0 - part) + terms[lower + 1] * part
            update = 128.0 * value * workload.weights[channel][brick]
            reference[brick] += np.where(inside, update, 0.0)

            # bound each contribution from the largest slope and term near the index
            around = np.stack([np.clip(lower + step, 0, ubp.INDEX_LIMIT - 1) for step in (-1, 0, 1)])
            slope = slopes[around].max(axis=0)
            magnitude = np.maximum(np.abs(terms[lower]), np.abs(terms[lower + 1]))
            weight = weights_int[brick] / 65536.0
            term_bound = 1.0 + 128.0 * (weight * (1.0 + slope * limit) + magnitude * weight_error[brick])
            bound[brick] += np.where(inside & ~unsure, term_bound, 0.0)

    # the bound assumes that no sum saturates
    if np.any(np.abs(result.sums) >= ubp.SUM_MAX):
        raise ValueError("a model sum saturates")
    return Comparison(result.sums.astype(float), reference.reshape(-1), bound.reshape(-1),
                      ambiguous, disagreements)


def report(name, comparison):
    error = comparison.error
    worst = int(np.argmax(error))
    ratio = error / comparison.bound
    print(f"{name}: max |model - reference| {error.max():.1f} at voxel {worst}, "
          f"bound there {comparison.bound[worst]:.1f}")
    print(f"{name}: bound {comparison.bound.min():.1f} to {comparison.bound.max():.1f}, "
          f"largest error/bound {ratio.max():.3f}, "
          f"reference sums {comparison.reference.min():.0f} to {comparison.reference.max():.0f}")
    print(f"{name}: {comparison.ambiguous} pairs near index 2047 skipped, "
          f"{comparison.disagreements} range disagreements, bound {'holds' if comparison.holds else 'FAILS'}")


def main():
    failed = False
    for count in (32, wl.DETECTORS):
        start = time.time()
        print(f"comparing the workload with {count} channels")
        comparison = compare(wl.reference_workload(count))
        report(f"{count} channels", comparison)
        print(f"{count} channels: {time.time() - start:.1f} s")
        failed |= not comparison.holds
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
