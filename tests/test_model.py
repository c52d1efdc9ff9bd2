# Reference model tests

import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import gen_cases  # noqa: E402
import reference  # noqa: E402
import ubp_model as ubp  # noqa: E402
import workload as wl  # noqa: E402

CASE_NAMES = ["workload", "boundary", "channels", "range", "small"]


def channel(values):
    samples = np.zeros(ubp.SAMPLES, dtype=np.int64)
    for index, value in values.items():
        samples[index] = value
    return samples


# Back-projection term

def test_term_by_hand():
    terms = ubp.back_projection_term(channel({0: 100, 1: 200, 2: 400, 3: 300}), 1)
    assert list(terms[:6]) == [100, 50, 300, 900, 600, 0]


def test_term_rounds_towards_minus_infinity():
    # 2 * 1 - 21 * (1 - 0) = -19, so -19 >> 2 = -5
    terms = ubp.back_projection_term(channel({21: 1, 22: 1}), 2)
    assert terms[21] == -5


def test_term_replicates_the_last_sample():
    # s[2048] = s[2047]: (20 - 2047 * (10 - 9)) >> 1 = -1014
    terms = ubp.back_projection_term(channel({2046: 9, 2047: 10}), 1)
    assert terms[2047] == -1014


def test_term_saturates():
    rising = ubp.back_projection_term(channel({999: -1000, 1001: 1000}), 1)
    falling = ubp.back_projection_term(channel({999: 1000, 1001: -1000}), 1)
    assert rising[1000] == -32768
    assert falling[1000] == 32767


def test_term_shift_range():
    samples = channel({5: 3000})
    assert ubp.back_projection_term(samples, 0)[5] == 6000
    assert ubp.back_projection_term(samples, 15)[5] == 0
    assert ubp.back_projection_term(samples, 15)[4] == -1


# Geometry

def test_squared_distance_by_hand():
    distance_sq = ubp.squared_distance((1, 2, 3), (256, 522, 748))
    assert distance_sq[0] == 500
    assert distance_sq[1 + 16 * 1 + 256 * 1] == 202228
    assert distance_sq[2 + 16 * 5 + 256 * 3] == 2495988


def test_voxel_order():
    i, j, k = ubp.voxel_offsets()
    assert (i[17], j[17], k[17]) == (1, 1, 0)
    assert (i[291], j[291], k[291]) == (3, 2, 1)
    assert (i[2047], j[2047], k[2047]) == (15, 15, 7)
    assert (i[256], j[256], k[256]) == (0, 0, 1)


@pytest.mark.parametrize("lanes", [1, 2])
def test_incremental_distance_matches_direct(lanes):
    limit = 1 << 20
    origins = [(0, 0, 0), (-4096, -4096, -4096), (4095, 4095, 4095), (-16, 0, -4), (37, -1200, 801)]
    positions = [(0, 0, 0), (-limit, -limit, -limit), (limit - 1, limit - 1, limit - 1),
                 (102400, -7, 3), (-55555, 123456, -999999)]
    for origin in origins:
        for position in positions:
            walk = np.array(ubp.squared_distance_walk(origin, position, lanes), dtype=np.int64)
            assert np.array_equal(walk, ubp.squared_distance(origin, position)), (origin, position)


def test_largest_distance_fits_44_bits():
    far = ubp.squared_distance((4095, 4095, 4095), (-(1 << 20), -(1 << 20), -(1 << 20)))
    assert far.max() == 2 * 2100736 ** 2 + 2098688 ** 2
    assert far.max() < 1 << 44


# Square root and sample index

def test_isqrt_edges():
    values = [0, 1, 2, 3, 4, 8, 9, (1 << 40) - 1, 1 << 40, ((1 << 20) - 1) ** 2, ((1 << 20) - 1) ** 2 - 1,
              3 * 2100736 ** 2, (1 << 44) - 1]
    expected = [0, 1, 1, 1, 2, 2, 3, (1 << 20) - 1, 1 << 20, (1 << 20) - 1, (1 << 20) - 2,
                math.isqrt(3 * 2100736 ** 2), (1 << 22) - 1]
    assert list(ubp.isqrt(values)) == expected


def test_isqrt_near_squares():
    roots = wl.random_integers(7, 2000, 1, (1 << 22) - 1)
    values = np.concatenate([roots * roots - 1, roots * roots, roots * roots + 2 * roots])
    assert list(ubp.isqrt(values)) == [math.isqrt(int(value)) for value in values]


def test_sample_index_by_hand():
    index, fraction, valid = ubp.sample_index([102400 ** 2], 0x2AAB)
    assert (index[0], fraction[0], valid[0]) == (1066, 44, True)


def test_index_2046_valid_2047_out():
    # with SOUND = 2^14, q equals d
    last = 2046 * 64 + 63
    index, fraction, valid = ubp.sample_index([last ** 2, (last + 1) ** 2], 1 << 14)
    assert list(index) == [2046, 2047]
    assert list(fraction) == [63, 0]
    assert list(valid) == [True, False]


def test_distance_limit():
    index, _, valid = ubp.sample_index([(1 << 40) - 1, 1 << 40], 1)
    assert list(index) == [0, 1]
    assert list(valid) == [True, False]


# Interpolation, weight and sum

def test_interpolation_by_hand():
    terms = channel({5: 100, 6: -28})
    value = ubp.interpolate(terms, np.array([5, 5, 5]), np.array([0, 16, 63]), np.array([True] * 3))
    assert list(value) == [6400, 4352, -1664]


def test_interpolation_at_last_index_and_out_of_range():
    terms = channel({0: 5, 1: 7, 2046: 10, 2047: 20})
    value = ubp.interpolate(terms, np.array([2046, 2047]), np.array([16, 0]), np.array([True, False]))
    assert list(value) == [800, 0]


def test_interpolation_extremes():
    low = np.full(ubp.SAMPLES, ubp.TERM_MIN, dtype=np.int64)
    high = np.full(ubp.SAMPLES, ubp.TERM_MAX, dtype=np.int64)
    assert ubp.interpolate(low, np.array([3]), np.array([17]), np.array([True]))[0] == -(1 << 21)
    assert ubp.interpolate(high, np.array([3]), np.array([0]), np.array([True]))[0] == (1 << 21) - 64


def test_weight_by_hand():
    assert ubp.apply_weight(4352, 0x8000) == 4352
    assert ubp.apply_weight(-4352, 0x1234) == -619
    assert ubp.apply_weight(-1, 1) == -1
    assert ubp.apply_weight(1, 0x7FFF) == 0
    assert ubp.apply_weight(-(1 << 21), 0xFFFF) == -4194240
    assert ubp.apply_weight((1 << 21) - 64, 0xFFFF) == 4194112


def test_first_channel_overwrites():
    stale = np.array([123456, -7, ubp.SUM_MAX])
    assert list(ubp.accumulate(stale, np.array([5, -6, 0]), first=True)) == [5, -6, 0]
    assert list(ubp.accumulate(stale, np.array([5, -6, 0]), first=False)) == [123461, -13, ubp.SUM_MAX]


def test_sum_outside_32_bits_is_refused():
    sums = np.array([ubp.SUM_MAX - 10, ubp.SUM_MIN + 5])
    assert list(ubp.accumulate(sums, np.array([10, -5]), first=False)) == [ubp.SUM_MAX, ubp.SUM_MIN]
    with pytest.raises(ValueError):
        ubp.accumulate(sums, np.array([11, 0]), first=False)
    with pytest.raises(ValueError):
        ubp.accumulate(sums, np.array([0, -6]), first=False)


def test_full_pass_stays_inside_32_bits():
    # 512 channels of the largest updates stay inside 32 bits
    assert 512 * 4194112 < ubp.SUM_MAX
    assert 512 * -4194240 > ubp.SUM_MIN


# Ingest

def test_beat_packing():
    word = ubp.pack_beat([1, -1, 0x1234, -32768], True)
    assert word == (1 << 64) | (0x8000 << 48) | (0x1234 << 32) | (0xFFFF << 16) | 1
    assert ubp.unpack_beat(word) == ([1, -1, 0x1234, -32768], True)


def test_complete_short_and_long_channels():
    first = np.arange(ubp.SAMPLES) - 1000
    short = np.arange(4 * 101) + 1
    long = np.concatenate([np.full(ubp.SAMPLES, 7), np.full(4 * 88, -5)])
    last = np.arange(ubp.SAMPLES) % 300
    beats = (ubp.channel_beats(first) + ubp.channel_beats(short, last_beat=100)
             + ubp.channel_beats(long, last_beat=599) + ubp.channel_beats(last))
    channels = ubp.ingest(beats)

    assert [c.beats for c in channels] == [512, 101, 600, 512]
    assert [(c.short, c.long) for c in channels] == [(False, False), (True, False), (False, True), (False, False)]
    assert np.array_equal(channels[0].samples, first)
    assert np.array_equal(channels[1].samples[:404], short)
    assert not channels[1].samples[404:].any()
    assert np.array_equal(channels[2].samples, np.full(ubp.SAMPLES, 7))
    assert np.array_equal(channels[3].samples, last)


def test_tlast_on_first_and_last_beat():
    channels = ubp.ingest(ubp.channel_beats([9, 8, 7, 6], last_beat=0) + ubp.channel_beats(np.ones(ubp.SAMPLES)))
    assert channels[0].short and list(channels[0].samples[:5]) == [9, 8, 7, 6, 0]
    assert not channels[1].short and not channels[1].long


def test_stream_ending_inside_a_channel():
    with pytest.raises(ValueError):
        ubp.ingest(ubp.channel_beats(np.ones(ubp.SAMPLES))[:300])


# Register and memory words

def test_register_packing():
    registers = ubp.Registers(512, 0x2AAB, 7, [(-16, -16, -4), (4095, -4096, 0), (0, 1, -1), (-1, 0, 4095)])
    words = ubp.pack_registers(registers)
    assert words[:5] == [0x200, 0x2AAB, 7, 0x1FF01FF0, 0x1FFC]
    assert words[5:7] == [0x10000FFF, 0]
    assert ubp.unpack_registers(words) == registers


def test_position_and_weight_packing():
    word = ubp.pack_position(-(1 << 20), (1 << 20) - 1, -1)
    assert word == (0x100000) | (0xFFFFF << 21) | (0x1FFFFF << 42)
    assert ubp.unpack_position(word) == (-(1 << 20), (1 << 20) - 1, -1)
    assert ubp.pack_weights([1, 0x2222, 0, 0xFFFF]) == 0xFFFF000022220001
    assert ubp.unpack_weights(0xFFFF000022220001) == (1, 0x2222, 0, 0xFFFF)
    with pytest.raises(ValueError):
        ubp.pack_weights([0x10000, 0, 0, 0])


# Floating-point comparison

@pytest.mark.parametrize("count", [32, 512])
def test_model_within_bound_of_reference(count):
    comparison = reference.compare(wl.reference_workload(count))
    assert comparison.ambiguous == 0
    assert comparison.disagreements == 0
    assert np.all(comparison.error <= comparison.bound)
    assert comparison.error.max() > 0


# Case files

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name):
    results, expected = ubp.load_case(ROOT / "tests" / "cases" / name)
    if len(results) == 1:
        results.append(results[0])
    for number in range(2):
        assert len(expected[number]) == 8192
        assert expected[number] == ubp.sums_to_words(results[number].sums)


@pytest.mark.parametrize("build", [gen_cases.workload_case, gen_cases.boundary_case, gen_cases.channels_case,
                                   gen_cases.range_case, gen_cases.small_case])
def test_case_files_match_generator(build):
    case = build()
    directory = ROOT / "tests" / "cases" / case.name
    assert ubp.read_hex(directory / "regs.hex") == ubp.pack_registers(case.registers)
    assert ubp.read_hex(directory / "pos.hex") == case.position_words
    assert ubp.read_hex(directory / "wgt0.hex") == case.weight_sets[0]
    assert ubp.read_hex(directory / "wgt1.hex") == case.weight_sets[case.passes - 1]
    assert ubp.read_hex(directory / "stream.hex") == case.beats
    lines = (directory / "stream.hex").read_text().split()
    assert {len(line) for line in lines} == {17}


def test_range_case_boundaries():
    results, _ = ubp.load_case(ROOT / "tests" / "cases" / "range")
    index = results[0].indices[0][1]
    valid = results[0].valid[0][1]
    assert valid[index == 2046].all() and (index == 2046).any()
    assert not valid[index >= 2047].any() and (index == 2047).any()
    assert results[0].indices[0][2].max() >= 2133


def test_channels_case_reads_both_sides_of_the_fill():
    results, _ = ubp.load_case(ROOT / "tests" / "cases" / "channels")
    index = results[0].indices[1]
    assert (index < 403).any() and (index >= 404).any()


def test_small_case_needs_the_distance_rule():
    directory = ROOT / "tests" / "cases" / "small"
    results, _ = ubp.load_case(directory)
    registers = ubp.unpack_registers(ubp.read_hex(directory / "regs.hex"))
    position = ubp.unpack_position(ubp.read_hex(directory / "pos.hex")[0])
    for brick in (2, 3):
        distance_sq = ubp.squared_distance(registers.origins[brick], position)
        index = results[0].indices[0][brick]
        far = distance_sq >= ubp.DISTANCE_LIMIT
        assert far.any() and (index[far] < 2047).all()
        assert not results[0].valid[0][brick][far].any()
    assert results[0].valid[0][2].any()
