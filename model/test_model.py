"""Hand-worked checks of the reference model, and of the committed case files against it."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from vfe_model import (CHANNELS, MAX_POINTS, Point, TileConfig, WeightMemory,  # noqa: E402
                       bank_of, channel_output, clamped_after_tiles, drain_beat_edges, home_slot,
                       index_clamped, key_indexes, linear_layer, make_key, point_clamped,
                       point_features, quantize, run_tile, split_stream, status_clamped,
                       timed_order, truncating_mean, voxel_key)


# Weight memory built straight from the layout in the specification

def weight_memory(weight_set, channels):
    """channels: {channel: (seven weights, bias)}, every other field zero."""
    rows = {}
    for channel, (weights, bias) in channels.items():
        k, rest = divmod(channel, 8)
        macro, j = divmod(rest, 4)
        lane = 0
        for i, weight in enumerate(weights):
            lane |= (weight & 0xFF) << (8 * i)
        rows[(macro, 8 * weight_set + k)] = rows.get((macro, 8 * weight_set + k), 0) | lane << (56 * j)
        half, j = divmod(channel, 16)
        bias_row = (0, 8 * weight_set + 4 + half)
        rows[bias_row] = rows.get(bias_row, 0) | (bias & 0xFFFF) << (16 * j)
    words = [0] * 1024
    for (macro, row), bits in rows.items():
        for w in range(8):
            words[macro * 512 + row * 8 + w] = (bits >> (32 * w)) & 0xFFFFFFFF
    return WeightMemory(words)


GRID16 = TileConfig(origin=(0, 0, 0), recip=(4096, 4096, 4096))


def test_quantizer_rounds_down_and_clamps():
    assert quantize(31, 0, 0x1000) == 1
    assert quantize(32, 0, 0x1000) == 2
    assert quantize(-1, 0, 0x1000) == 0
    assert quantize(4095, 0, 0x1000) == 255
    assert quantize(4096, 0, 0x1000) == 255
    assert quantize(99, 0, 3277) == 4
    assert quantize(100, 0, 3277) == 5
    assert quantize(1, 0, 0xFFFF) == 0
    assert quantize(250, -5, 0xFFFF) == 254

    # 17-bit distance at both ends
    assert quantize(32767, -32768, 0xFFFF) == 255
    assert quantize(-32768, 32767, 0xFFFF) == 0
    assert quantize(-32768, 32767, 0) == 0


def test_clamped_index_at_both_ends():
    assert not index_clamped(0, 0, 0x1000)
    assert index_clamped(-1, 0, 0x1000)
    assert not index_clamped(4095, 0, 0x1000)
    assert index_clamped(4096, 0, 0x1000)
    assert index_clamped(-32768, 32767, 0xFFFF)
    assert index_clamped(32767, -32768, 0xFFFF)

    # Not a power of two: 5,119 x 3,277 >> 16 is 255 and 5,120 x 3,277 >> 16 is 256
    assert not index_clamped(5119, 0, 3277)
    assert index_clamped(5120, 0, 3277)

    # A zero reciprocal never clamps
    assert not index_clamped(-32768, 32767, 0)


def test_clamped_points_of_a_tile():
    memory = weight_memory(0, {})
    config = TileConfig(origin=(-16, 0, 100), recip=(4096, 4096, 4096))
    inside = Point(0, 0, 100, 0)
    low_x = Point(-17, 5, 200, 0)
    high_y = Point(0, 4096, 200, 0)
    low_z_high_x = Point(4080, 0, 99, 0)
    assert not point_clamped(inside, config)
    assert [point_clamped(p, config) for p in (low_x, high_y, low_z_high_x)] == [True] * 3
    assert key_indexes(voxel_key(low_z_high_x, config)) == (255, 0, 0)

    # A point clamped on two axes counts once, and every point of a voxel counts
    result = run_tile(config, memory, [inside, low_x, high_y, low_z_high_x, low_x, inside])
    assert result.clamped_points == 4
    assert run_tile(config, memory, [inside, Point(4079, 4095, 4195, 0)]).clamped_points == 0

    # An aborted tile loads no count
    points = [low_x] * MAX_POINTS + [inside]
    assert run_tile(config, memory, points[:MAX_POINTS]).clamped_points == MAX_POINTS
    result = run_tile(config, memory, points)
    assert result.aborted and result.clamped_points == 0


def test_status_clamped_at_one_edge():
    assert status_clamped(False, load=3)
    assert not status_clamped(False, load=0)
    assert status_clamped(True, load=0)
    assert status_clamped(True)
    assert not status_clamped(True, clear=True)

    # The set wins over a clear at the same edge, and a load of 0 sets nothing
    assert status_clamped(False, load=1, clear=True)
    assert status_clamped(True, load=MAX_POINTS, clear=True)
    assert not status_clamped(True, load=0, clear=True)
    assert not status_clamped(True, load=5, reset=True)


def test_status_clamped_over_tiles():
    memory = weight_memory(0, {})
    config = TileConfig(origin=(-16, 0, 100), recip=(4096, 4096, 4096))
    inside = Point(0, 0, 100, 0)
    outside = Point(-17, 5, 200, 0)
    plain = run_tile(config, memory, [inside, inside])
    clamped = run_tile(config, memory, [outside, inside])
    aborted = run_tile(config, memory, [outside] * (MAX_POINTS + 1))
    assert aborted.aborted

    # Sticky from the first completed tile with a clamped point; aborts and flushes leave it
    assert not clamped_after_tiles([plain, aborted, None, plain])
    assert clamped_after_tiles([plain, clamped])
    assert clamped_after_tiles([clamped, plain, aborted, None])
    assert clamped_after_tiles([aborted, None], bit=True)


def test_key_and_hash():
    config = TileConfig(origin=(-100, 0, 1000), recip=(4096, 8192, 2048))
    point = Point(-100 + 16 * 0x12 + 15, 8 * 0x34, 1000 + 32 * 0x56, 0)
    key = voxel_key(point, config)
    assert key == 0x563412
    assert bank_of(key) == 0
    assert home_slot(key) == 0x79
    assert (bank_of(make_key(1, 0, 0)), home_slot(make_key(1, 0, 0))) == (1, 0x01)
    assert (bank_of(make_key(0, 1, 0)), home_slot(make_key(0, 1, 0))) == (1, 0x08)
    assert (bank_of(make_key(0, 0, 1)), home_slot(make_key(0, 0, 1))) == (1, 0x20)
    assert home_slot(make_key(0, 0x80, 0)) == 0x04
    assert home_slot(make_key(0, 0, 0x80)) == 0x10


def test_mean_truncates_toward_zero():
    assert truncating_mean(-11, 2) == -5
    assert truncating_mean(-12, 5) == -2
    assert truncating_mean(-1, 3) == 0
    assert truncating_mean(11, 2) == 5

    # Offset feature of x = -6 in a voxel with mean -5 is -1, so 100 - f4 peaks at 101
    memory = weight_memory(0, {0: ((0, 0, 0, 0, -1, 0, 0), 100)})
    config = TileConfig(origin=(-16, 0, 0), recip=(4096, 4096, 4096))
    result = run_tile(config, memory, [Point(-5, 0, 0, 0), Point(-6, 0, 0, 0)])
    assert list(result.voxels) == [0]
    assert result.voxels[0][0] == 101


def test_feature_shift_and_saturation():
    features, saturated = point_features(Point(300, -300, -3, 255), (290, -200, 0),
                                         (1, 1, 1, 0, 0, 0, 1))
    assert features == [127, -128, -2, 127, 10, -100, -2]
    assert saturated

    features, saturated = point_features(Point(508, -512, -7, 255), (508 - 127, 0, 0),
                                         (2, 2, 0, 1, 0, 15, 2))
    assert features == [127, -128, -7, 127, 127, -1, -2]
    assert not saturated


def test_bias_relu_shift_and_saturation():
    assert channel_output(-5, 0) == (0, False)
    assert channel_output(7, 1) == (3, False)
    assert channel_output(65535, 1) == (32767, False)
    assert channel_output(65536, 1) == (32767, True)
    assert channel_output(100000, 1) == (32767, True)
    assert channel_output(2 ** 31 - 1, 31) == (0, False)

    weights = [(1, 2, 3, 4, 5, 6, 7)] + [(0,) * 7] * (CHANNELS - 1)
    biases = [-10] + [-1] * (CHANNELS - 1)
    outputs, saturated = linear_layer([1, 1, 1, 1, 1, 1, -1], weights, biases, 1)
    assert outputs == [2] + [0] * (CHANNELS - 1)
    assert not saturated

    # Extreme weights and features: -128 * -128 * 7 + 32767
    weights = [(-128,) * 7] * CHANNELS
    outputs, saturated = linear_layer([-128] * 7, weights, [32767] * CHANNELS, 4)
    assert outputs[0] == (7 * 16384 + 32767) >> 4
    assert not saturated


def test_weight_layout_of_every_channel():
    channels = {c: (tuple((c * 7 + i) % 256 - 128 for i in range(7)), 1000 - 37 * c)
                for c in range(CHANNELS)}
    memory = weight_memory(5, channels)
    weights, biases = memory.layer(5)
    for c in range(CHANNELS):
        assert weights[c] == channels[c][0]
        assert biases[c] == channels[c][1]
    assert memory.layer(4) == ([(0,) * 7] * CHANNELS, [0] * CHANNELS)


def test_scatter_max_per_channel():
    # Channel 0 follows x, channel 1 follows 50 - x, so their maxima come from different points
    memory = weight_memory(3, {0: ((1, 0, 0, 0, 0, 0, 0), 0), 1: ((-1, 0, 0, 0, 0, 0, 0), 50)})
    config = TileConfig(recip=(4096, 4096, 4096), weight_set=3)
    result = run_tile(config, memory, [Point(16, 0, 0, 9), Point(20, 0, 0, 9), Point(0, 0, 0, 9)])
    assert result.voxels[make_key(1, 0, 0)][:3] == (20, 34, 0)
    assert result.voxels[make_key(0, 0, 0)][:3] == (0, 50, 0)
    assert not result.saturated


def bank0_points(count):
    """Points in `count` distinct voxels of bank 0 on a 16-unit grid."""
    keys = [(ix, iy) for iy in range(0, 256, 4) for ix in range(0, 256, 4)][:count]
    return [Point(16 * ix, 16 * iy, 0, 0) for ix, iy in keys]


def test_overflow_at_257th_key_of_a_bank():
    memory = weight_memory(0, {})
    full = bank0_points(256)
    others = [Point(16, 16 * i, 0, 0) for i in range(0, 256, 4)]
    result = run_tile(GRID16, memory, full + others + full)
    assert not result.aborted
    assert result.bank_voxels == [256, 64, 0, 0]

    points = full + others + bank0_points(257)[-1:] + full
    result = run_tile(GRID16, memory, points)
    assert result.aborted
    assert result.abort_point == 256 + 64
    assert result.voxels == {}
    assert not result.saturated


def test_point_limit():
    memory = weight_memory(0, {0: ((0, 0, 0, 1, 0, 0, 0), 0)})
    points = [Point(-1000 - i % 7, 0, 0, i % 256) for i in range(MAX_POINTS)]
    result = run_tile(GRID16, memory, points)
    assert not result.aborted
    assert result.voxels[0][0] == 127
    assert result.saturated

    result = run_tile(GRID16, memory, points + [points[0]])
    assert result.aborted
    assert result.abort_point == MAX_POINTS
    assert result.voxels == {}
    assert not result.saturated


def test_beat_and_register_packing():
    point = Point(-2, 0x1234, -32768, 0xAB, 0xCD)
    assert point.tdata() == 0xCDAB_8000_1234_FFFE
    assert Point.from_tdata(point.tdata()) == point
    tiles = split_stream([(0, point.tdata()), (1, 0), (1, 5)])
    assert [len(tile) for tile in tiles] == [2, 1]

    config = TileConfig(origin=(-1, 2, -32768), recip=(0xFFFF, 1, 0),
                        feat_shift=(1, 2, 3, 4, 5, 6, 15), out_shift=31, weight_set=7)
    assert config.registers() == [0xFFFF, 2, 0x8000, 0xFFFF, 1, 0, 0xF654321, 0x71F]
    assert TileConfig.from_registers(config.registers()) == config


# Drain timing

def timed_key(bank, home):
    """The key with idx_y = 0 and the given bank and home slot."""
    for iz in range(256):
        ix = home ^ ((iz << 5 | iz >> 3) & 0xFF)
        if (ix ^ iz) & 3 == bank:
            key = make_key(ix, 0, iz)
            assert (bank_of(key), home_slot(key)) == (bank, home)
            return key
    raise AssertionError


def timed_tile(order, count):
    return [timed_key(order[i % len(order)], i // len(order)) for i in range(count)]


def test_first_beat_of_the_example_tile():
    edges = drain_beat_edges(timed_tile((0, 1, 2, 3), 64))
    assert edges[0] == (0, 403)
    assert len(edges) == 256


def test_beats_of_long_tiles_in_order_0123():
    for count in (8, 13, 64, 257):
        edges = drain_beat_edges(timed_tile((0, 1, 2, 3), count))
        first = 4 * count + 3 * -(-count // 4) + 99
        banks = [bank for bank in range(4) for _ in range(4 * len(range(bank, count, 4)))]
        assert edges == [(bank, first + j + 13 * bank) for j, bank in enumerate(banks)]


def test_short_tiles_in_order_0123_follow_the_gap_table():
    table = {1: [], 2: [11], 3: [11, 14], 4: [11, 14, 14], 5: [14, 11, 14], 6: [14, 14, 11],
             7: [14, 14, 14]}
    for count, gaps in table.items():
        edges = drain_beat_edges(timed_tile((0, 1, 2, 3), count))
        assert edges[0][1] == 4 * count + 3 * -(-count // 4) + 99
        steps = [b[1] - a[1] for a, b in zip(edges, edges[1:])]
        assert [step for step in steps if step != 1] == gaps
        assert len(edges) == 4 * count
    edges = drain_beat_edges(timed_tile((0, 1, 2, 3), 5))
    assert edges[7:9] == [(0, 4 * 5 + 6 + 99 + 7), (1, 4 * 5 + 6 + 99 + 7 + 14)]


def test_other_orders():
    # Every bank with two voxels or more: the banks leave 0 first, 14 edges apart
    edges = drain_beat_edges(timed_tile((2, 0, 3, 1), 8))
    assert edges == [(bank, 32 + 6 + 99 + j + 13 * bank)
                     for j, bank in enumerate([0] * 8 + [1] * 8 + [2] * 8 + [3] * 8)]
    edges = drain_beat_edges(timed_tile((1, 0), 9))
    assert edges == [(bank, 36 + 15 + 99 + j + 13 * bank) for j, bank in enumerate([0] * 16 + [1] * 20)]

    # A bank of one voxel outside the table: the first beat alone
    assert drain_beat_edges(timed_tile((2, 0, 3, 1), 7)) == [(0, 28 + 6 + 99)]
    assert drain_beat_edges(timed_tile((0, 1), 3)) == [(0, 12 + 6 + 99)]
    assert drain_beat_edges(timed_tile((1, 0), 2)) == [(0, 8 + 3 + 99)]


def test_first_beat_at_fewer_channels_per_cycle():
    # One point every 32/C cycles in pass 2; the rest of the drain is as at C = 8
    for channels_per_cycle, period in ((2, 16), (4, 8), (8, 4)):
        for count in (1, 5, 64):
            keys = timed_tile((0, 1, 2, 3), count)
            edges = drain_beat_edges(keys, channels_per_cycle=channels_per_cycle)
            at_eight = drain_beat_edges(keys)
            first = period * count + 3 * -(-count // 4) + 99
            assert edges[0] == (0, first)
            assert [edge - first for _, edge in edges] == [edge - at_eight[0][1] for _, edge in at_eight]


def test_tiles_without_a_voxel_in_bank_0_are_not_timed():
    assert drain_beat_edges(timed_tile((3, 0, 1, 2), 1)) is None
    assert drain_beat_edges(timed_tile((1, 2, 3, 0), 3)) is None
    assert drain_beat_edges(timed_tile((1, 0), 1)) is None
    assert drain_beat_edges(timed_tile((3, 0, 1, 2), 2)) == [(0, 8 + 3 + 99)]
    assert drain_beat_edges(timed_tile((1, 2, 3, 0), 4))[0] == (0, 16 + 3 + 99)


def test_tiles_that_are_not_timed():
    keys = timed_tile((0, 1, 2, 3), 12)
    assert timed_order(keys) == (0, 1, 2, 3)
    assert drain_beat_edges(keys + keys[:1]) is None
    assert drain_beat_edges(keys[:4] + [timed_key(0, 0)]) is None
    assert drain_beat_edges(keys[:5] + [timed_key(1, 0)] + keys[6:]) is None
    assert drain_beat_edges([timed_key(0, 1), timed_key(1, 1), timed_key(0, 2), timed_key(2, 2)]) is None
    assert drain_beat_edges(keys[:3] + keys[2:3]) is None
    assert drain_beat_edges([timed_key(2, 1), timed_key(3, 1), timed_key(2, 2)]) is None
    assert timed_order(timed_tile((0, 1), 9)) == (0, 1)

    # Banks 0 and 1 alternating are timed only without gaps between the points
    assert drain_beat_edges(timed_tile((1, 0), 9), source_gaps=True) is None
    assert drain_beat_edges(timed_tile((0, 1, 2, 3), 9), source_gaps=True) == drain_beat_edges(timed_tile((0, 1, 2, 3), 9))


def test_committed_timing_matches_model():
    folder = gen_cases.CASES_DIR / "timing"
    registers = read_hex(folder / "cfg.hex")
    beats = [(value >> 64, value & (2 ** 64 - 1)) for value in read_hex(folder / "pts.hex")]
    summaries = read_hex(folder / "timing.hex")
    edges = read_hex(folder / "edges.hex")
    tiles = split_stream(beats)
    assert len(summaries) == len(tiles)
    next_edge = 0
    for index, (points, summary) in enumerate(zip(tiles, summaries)):
        config = TileConfig.from_registers(registers[8 * index:8 * index + 8])
        expected = drain_beat_edges([voxel_key(point, config) for point in points], bool(summary >> 16 & 1))
        assert expected is not None
        assert summary & 0xFFFF == len(expected)
        lines = edges[next_edge:next_edge + len(expected)]
        assert [(line >> 24, line & 0xFFFFFF) for line in lines] == expected
        next_edge += len(expected)
    assert next_edge == len(edges)


# Committed cases

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0] == gen_cases.HEADER
    return [int(line, 16) for line in lines[1:] if line]


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_matches_model(name):
    folder = gen_cases.CASES_DIR / name
    registers = read_hex(folder / "cfg.hex")
    memory = WeightMemory(read_hex(folder / "wgt.hex"))
    beats = [(value >> 64, value & (2 ** 64 - 1)) for value in read_hex(folder / "pts.hex")]
    tiles = split_stream(beats)
    summaries = read_hex(folder / "tiles.hex")
    voxels = read_hex(folder / "exp.hex")
    clamped = read_hex(folder / "clamped.hex")
    assert len(registers) == 8 * len(tiles) == 8 * len(summaries) == 8 * len(clamped)

    next_voxel = 0
    for index, (points, summary) in enumerate(zip(tiles, summaries)):
        config = TileConfig.from_registers(registers[8 * index:8 * index + 8])
        result = run_tile(config, memory, points)
        assert summary & 0xFFF == len(points)
        assert (summary >> 12) & 0xFFF == result.voxel_count
        assert (summary >> 24) & 1 == result.aborted
        assert (summary >> 25) & 1 == result.saturated
        assert clamped[index] == result.clamped_points
        expected = voxels[next_voxel:next_voxel + result.voxel_count]
        next_voxel += result.voxel_count
        for line, key in zip(expected, sorted(result.voxels)):
            assert line >> 512 == key
            assert [(line >> (16 * c)) & 0xFFFF for c in range(CHANNELS)] == list(result.voxels[key])
    assert next_voxel == len(voxels)


def case_tiles(name):
    folder = gen_cases.CASES_DIR / name
    registers = read_hex(folder / "cfg.hex")
    beats = [(value >> 64, value & (2 ** 64 - 1)) for value in read_hex(folder / "pts.hex")]
    tiles = split_stream(beats)
    configs = [TileConfig.from_registers(registers[8 * t:8 * t + 8]) for t in range(len(tiles))]
    return list(zip(configs, tiles)), read_hex(folder / "clamped.hex")


def clamped_axes(point, config):
    return [(axis, ((coord - config.origin[axis]) * config.recip[axis] >> 16) > 255)
            for axis, coord in enumerate((point.x, point.y, point.z))
            if index_clamped(coord, config.origin[axis], config.recip[axis])]


def test_clamping_tiles_of_small_name_one_axis_and_end_each():
    tiles, clamped = case_tiles("small")
    assert clamped[13:] == [1, 0, 2, 3, 4, 5, 6]
    ends = [(0, False), None, (0, True), (1, False), (1, True), (2, False), (2, True)]
    for (config, points), end in zip(tiles[13:], ends):
        axes = [clamped_axes(point, config) for point in points]
        assert all(not a for a in axes) if end is None else all(a in ([], [end]) for a in axes)


def test_clamping_tiles_of_overflow_and_timing():
    tiles, clamped = case_tiles("overflow")
    memory = WeightMemory(read_hex(gen_cases.CASES_DIR / "overflow" / "wgt.hex"))
    results = [run_tile(config, memory, points) for config, points in tiles[7:]]
    assert [r.beats for r in results[:1]] == [MAX_POINTS]
    assert [r.aborted for r in results] == [False, True, False]
    assert clamped[7:] == [MAX_POINTS, 0, 7]
    config, points = tiles[8]
    assert sum(point_clamped(p, config) for p in points[:results[1].abort_point]) > 0

    tiles, clamped = case_tiles("timing")
    assert clamped[17:] == [5, 9]
    for config, points in tiles[17:]:
        keys = [voxel_key(point, config) for point in points]
        assert timed_order(keys) == (0, 1, 2, 3) and len(keys) >= 8


def test_status_clamped_of_the_overflow_case():
    # Tile 8 aborts with clamped points among those it took, between two clamping tiles
    tiles, _ = case_tiles("overflow")
    memory = WeightMemory(read_hex(gen_cases.CASES_DIR / "overflow" / "wgt.hex"))
    results = [run_tile(config, memory, points) for config, points in tiles[6:]]
    assert [r.aborted for r in results] == [False, False, True, False]
    assert not clamped_after_tiles(results[:1])
    assert not clamped_after_tiles(results[2:3] + [None])
    assert clamped_after_tiles(results[:2])
    assert clamped_after_tiles(results[1:3])
    assert clamped_after_tiles(results[2:])


def test_generator_reproduces_committed_cases(tmp_path):
    gen_cases.generate(root=tmp_path, verbose=False)
    for name in gen_cases.CASES:
        for path in sorted((gen_cases.CASES_DIR / name).glob("*.hex")):
            assert (tmp_path / name / path.name).read_bytes() == path.read_bytes(), path
