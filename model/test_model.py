import math
import random
from fractions import Fraction

import pytest

from model.cpr_model import (
    ADDR_COMMIT,
    ADDR_STATUS,
    ADDR_WEIGHT0,
    ADDR_WINDOW,
    CORDIC_ANGLES,
    COMMIT_SNAPSHOT,
    OP_BROADCAST,
    OP_READ,
    OP_WRITE,
    STATUS_ACTIVE_DEFAULT,
    STATUS_BUSY,
    STATUS_COMPUTE_RESET,
    STATUS_DROPPED,
    CprModel,
    cordic_phase,
    cos_sin,
    decide,
    derotate,
    pack_samples,
    quarter_wave_table,
    ring_edge_time,
    clk_edge_time,
    ring_packet,
    rnd8,
    unpack_samples,
)

LEVELS = (-384, -128, 128, 384)


def exact_round(value):
    value = Fraction(value)
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def float_round(x):
    return math.floor(x + 0.5) if x >= 0 else -math.floor(-x + 0.5)


def phase_error(phase, x, y):
    reference = math.atan2(y, x) / (2 * math.pi) * 1024
    return (phase - reference + 512) % 1024 - 512


def rotated_block(rng, theta, count=4):
    samples = []
    c, s = math.cos(theta), math.sin(theta)
    for _ in range(count):
        a, b = rng.choice(LEVELS), rng.choice(LEVELS)
        i = max(-512, min(511, round(a * c - b * s)))
        q = max(-512, min(511, round(a * s + b * c)))
        samples.append((i, q))
    return samples


def reset_clk_lines(count, lanes=2):
    return [(0, 0, 0, [(0, 0)] * (2 * lanes))] * count


def ring_lines_with(packets, total, reset=8):
    lines = [(0, 0, 0, 0)] * reset + [(1, 0, 0, 0)] * (total - reset)
    for edge, beats in packets:
        for n, beat in enumerate(beats):
            lines[edge + n] = beat
    return lines


def idle_clk(count, lanes=2):
    return reset_clk_lines(30, lanes) + [(1, 0, 0, [(0, 0)] * (2 * lanes))] * (count - 30)


# numerics

def test_rnd8_ties_away_from_zero():
    assert [rnd8(v) for v in (128, -128, 384, -384, 127, -127, 129, -129)] == [1, -1, 2, -2, 0, 0, 1, -1]
    for v in range(-140000, 140000, 37):
        assert rnd8(v) == exact_round(Fraction(v, 256))
    for v in range(-2048, 2049):
        assert rnd8(v) == exact_round(Fraction(v, 256))


def test_derotation_rounds_and_saturates():
    rng = random.Random(5)
    corner_cases = [(511, 511), (-512, -512), (511, -512), (-512, 511)]
    random_cases = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(300)]
    for ri, rq in corner_cases + random_cases:
        for phase in range(0, 1024, 7):
            cos, sin = cos_sin(phase)
            yi, yq = derotate(ri, rq, cos, sin)
            ei = exact_round(Fraction(ri * cos + rq * sin, 256))
            eq = exact_round(Fraction(rq * cos - ri * sin, 256))
            assert yi == max(-512, min(511, ei))
            assert yq == max(-512, min(511, eq))
    assert derotate(511, 511, *cos_sin(896)) == (0, 511)
    assert derotate(-512, -512, *cos_sin(896)) == (0, -512)


def test_slicer_picks_nearest_level_ties_up():
    for slice_level in (1, 100, 128, 255):
        threshold = 2 * slice_level
        for y in range(-512, 512):
            distances = {d: abs(y - d * slice_level) for d in (-3, -1, 1, 3)}
            nearest = min(distances.values())
            assert decide(y, threshold) == max(d for d, v in distances.items() if v == nearest)
    assert [decide(y, 0) for y in (-512, -1, 0, 511)] == [-3, -3, 3, 3]


def test_cordic_angles_from_formula():
    assert CORDIC_ANGLES == (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5)


def test_cordic_against_atan2():
    rng = random.Random(11)
    limit = 1 << 18
    assert cordic_phase(0, 0) == 0
    for x, y, phase in ((5000, 0, 0), (0, 5000, 256), (-5000, 0, 512), (0, -5000, 768)):
        assert abs(phase_error(cordic_phase(x, y), x, y)) <= 1
        assert cordic_phase(x, y) in ((phase - 1) % 1024, phase, phase + 1)
    for _ in range(20000):
        x = rng.randint(-limit, limit - 1)
        y = rng.randint(-limit, limit - 1)
        assert abs(phase_error(cordic_phase(x, y), x, y)) <= 1.0
    for _ in range(20000):
        radius = rng.uniform(1024, limit - 1)
        angle = rng.uniform(0, 2 * math.pi)
        x = round(radius * math.cos(angle))
        y = round(radius * math.sin(angle))
        assert abs(phase_error(cordic_phase(x, y), x, y)) <= 1.0


def test_cos_sin_table():
    table = quarter_wave_table()
    assert len(table) == 257 and table[0] == 0 and table[256] == 256
    assert all(a <= b for a, b in zip(table, table[1:]))
    for phase in range(1024):
        angle = 2 * math.pi * phase / 1024
        exact_cos = 256 * math.cos(angle)
        exact_sin = 256 * math.sin(angle)
        for value in (exact_cos, exact_sin):
            assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6
        assert cos_sin(phase) == (float_round(exact_cos), float_round(exact_sin))


def test_pack_unpack():
    rng = random.Random(3)
    for lanes in (1, 2, 4):
        samples = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(2 * lanes)]
        word = pack_samples(samples)
        assert word < 1 << (40 * lanes)
        assert unpack_samples(word, lanes) == samples
    assert pack_samples([(-1, 0), (0, 1)]) == 0x3FF | (1 << 30)


# running sum

def traffic_with_commits(seed):
    rng = random.Random(seed)
    cycles = 3000
    clk_lines = []
    for k in range(cycles):
        rst_n = 0 if k < 30 or 1500 <= k < 1524 else 1
        if k < 600:
            valid = 1
        elif k < 1200:
            valid = k & 1
        else:
            valid = int(rng.random() < 0.6)
        clk_lines.append((rst_n, valid, 0, rotated_block(rng, 0.2 + 0.002 * k)))
    ring_cycles = ring_edge_count_for(cycles)
    packets = []
    edge = 40
    for window in (5, 0, 3, 17, 31, 12, 1, 16, 7, 2):
        packets.append((edge, ring_packet(OP_WRITE, 0, ADDR_WINDOW, window)))
        packets.append((edge + 4, ring_packet(OP_WRITE, 0, ADDR_COMMIT, 1)))
        edge += rng.randint(35, 80)
    assert edge < ring_cycles
    return clk_lines, ring_lines_with(packets, ring_cycles)


def ring_edge_count_for(clk_cycles):
    last = clk_edge_time(clk_cycles - 1)
    return (last - ring_edge_time(0)) // 4000 + 1


def test_running_sum_matches_direct_sum():
    for seed in (1, 2):
        clk_lines, ring_lines = traffic_with_commits(seed)
        model = CprModel(lanes=2)
        model.run(clk_lines, ring_lines)
        trace = model.trace
        assert sum(1 for t in trace if t["restart"]) == 10
        last_reset = last_restart = None
        windows = set()
        for k, t in enumerate(trace):
            if t["rst"] is not False:
                last_reset = k
                assert t["S"] == (0, 0)
                continue
            if t["restart"]:
                last_restart = k
            windows.add(t["window"])
            direct_i = direct_q = 0
            entries = 0
            for i in range(t["window"]):
                edge = k - i
                if edge <= last_reset or (last_restart is not None and edge < last_restart):
                    continue
                c = trace[edge]["c"]
                if c is not None:
                    direct_i += c[0]
                    direct_q += c[1]
                    entries += 1
            assert t["S"] == (direct_i, direct_q), (seed, k)
            assert t["A"] == (entries > 0)
            assert abs(direct_i) < 1 << 18 and abs(direct_q) < 1 << 18
        assert windows == {1, 2, 3, 5, 7, 12, 16}


# loop delay

def test_phase_step_reaches_products_after_13_cycles():
    step_block = 400
    runs = []
    for step in (0.0, 0.35):
        rng = random.Random(7)
        clk_lines = reset_clk_lines(30)
        for k in range(30, 600):
            theta = 0.4 + (step if k >= step_block else 0.0)
            clk_lines.append((1, 1, 0, rotated_block(rng, theta)))
        model = CprModel(lanes=2)
        model.run(clk_lines, ring_lines_with([], ring_edge_count_for(600)))
        runs.append(model.trace)
    steady, stepped = runs
    first_c = min(k for k in range(600) if steady[k]["c"] != stepped[k]["c"])
    first_estimate = min(k for k in range(600) if steady[k]["est"] != stepped[k]["est"])
    assert first_c == step_block + 4
    # the estimate register of edge k drives the products registered at edge k+1
    assert first_estimate + 1 - step_block == 13


# outputs

@pytest.mark.parametrize("lanes", [1, 2, 4])
def test_output_latency_and_hold(lanes):
    rng = random.Random(9)
    clk_lines = reset_clk_lines(30, lanes)
    for k in range(30, 300):
        valid = int(k < 200 and k % 3 != 0)
        clk_lines.append((1, valid, k & 1, rotated_block(rng, 0.1, 2 * lanes)))
    model = CprModel(lanes=lanes)
    clk_out, _ = model.run(clk_lines, ring_lines_with([], ring_edge_count_for(300)))
    assert clk_out[:2] == [None, None]
    assert clk_out[2] == (0, 0, [(0, 0)] * (2 * lanes))
    last = None
    for k in range(30, 300):
        valid, frame, samples = clk_out[k]
        source = k - 29
        if source >= 32 and clk_lines[source][1]:
            assert valid == 1 and frame == clk_lines[source][2]
            cos, sin = cos_sin(model.trace[k]["out_phase"])
            assert samples == [derotate(i, q, cos, sin) for i, q in clk_lines[source][3]]
            last = (frame, samples)
        else:
            assert valid == 0
            if last is not None:
                assert (frame, samples) == last


def test_first_block_after_reset_uses_reset_estimate():
    rng = random.Random(4)
    clk_lines = reset_clk_lines(30)
    for k in range(30, 400):
        rst_n = 0 if 200 <= k < 224 else 1
        clk_lines.append((rst_n, 1, 0, rotated_block(rng, 1.0)))
    model = CprModel(lanes=2)
    clk_out, _ = model.run(clk_lines, ring_lines_with([], ring_edge_count_for(400)))
    resets = [k for k, t in enumerate(model.trace) if t["rst"]]
    assert resets == list(range(2, 32)) + list(range(202, 226))
    assert model.trace[199]["causal_phase"] != 0
    assert model.trace[226]["est"] == (256, 0)
    assert all(clk_out[k][0] == 0 for k in range(202, 226 + 29))
    assert clk_out[226 + 29][0] == 1


# register ring

def test_ring_hop_count():
    ring_cycles = ring_edge_count_for(600)
    packets = [
        (20, ring_packet(OP_WRITE, 3, ADDR_WEIGHT0, 0x11)),
        (30, ring_packet(OP_READ, 0, ADDR_WEIGHT0)),
        (40, ring_packet(OP_WRITE, 0, ADDR_WEIGHT0, 0x22)),
        (50, ring_packet(OP_READ, 0, ADDR_WEIGHT0)),
        (60, ring_packet(OP_READ, 5, ADDR_WEIGHT0)),
    ]
    model = CprModel(lanes=2)
    _, ring_out = model.run(idle_clk(600), ring_lines_with(packets, ring_cycles))
    assert ring_out[0] is None and ring_out[2] == (0, 0, 0)
    assert ring_out[20:23] == [(1, 1, (OP_WRITE << 6) | 2), (1, 0, ADDR_WEIGHT0), (1, 0, 0x11)]
    assert ring_out[23] == (0, 0, 0x11)
    assert ring_out[32] == (1, 0, 64)
    assert ring_out[40:43] == [(1, 1, 0x00), (1, 0, ADDR_WEIGHT0), (1, 0, 0x22)]
    assert ring_out[50] == (1, 1, 0x00)
    assert ring_out[52] == (1, 0, 0x22)
    assert ring_out[60:63] == [(1, 1, (OP_READ << 6) | 4), (1, 0, ADDR_WEIGHT0), (1, 0, 0)]
    assert model.ring_trace[-1]["shadow"][ADDR_WEIGHT0] == 0x22


def test_phase_reads_take_one_snapshot():
    rng = random.Random(8)
    clk_lines = reset_clk_lines(30)
    for k in range(30, 1200):
        clk_lines.append((1, 1, 0, rotated_block(rng, 0.01 * k)))
    ring_cycles = ring_edge_count_for(1200)
    addresses = (0x10, 0x11, 0x12, 0x13, 0x0D, 0x0F, 0x14, 0xFF, 0x11)
    packets = [(100 + 7 * n, ring_packet(OP_READ, 0, address)) for n, address in enumerate(addresses)]
    model = CprModel(lanes=2)
    _, ring_out = model.run(clk_lines, ring_lines_with(packets, ring_cycles))
    values = [ring_out[100 + 7 * n + 2][2] for n in range(len(addresses))]
    causal, smooth, _ = model.ring_trace[101]["mirror"]
    assert causal != 0 and smooth != 0
    assert values[0] | values[1] << 8 == causal
    assert values[2] | values[3] << 8 == smooth
    assert values[4:8] == [0, 0, 0, 0]
    assert values[8] == values[1]
    assert model.ring_trace[-1]["mirror"][0] != causal


def chain(clk_lines, first_lines):
    first = CprModel(lanes=2)
    _, first_out = first.run(clk_lines, first_lines)
    second_lines = []
    for j, line in enumerate(first_lines):
        beat = first_out[j - 1] if j > 0 else None
        if beat is None:
            beat = (0, 0, 0)
        second_lines.append((line[0],) + tuple(beat))
    second = CprModel(lanes=2)
    _, second_out = second.run(clk_lines, second_lines)
    return first, second, second_out


def test_chained_slices_execute_only_the_addressed_one():
    ring_cycles = ring_edge_count_for(800)
    packets = [
        (20, ring_packet(OP_WRITE, 1, ADDR_WINDOW, 5)),
        (30, ring_packet(OP_READ, 0, ADDR_WINDOW)),
        (40, ring_packet(OP_READ, 1, ADDR_WINDOW)),
        (50, ring_packet(OP_BROADCAST, 0, ADDR_WEIGHT0 + 3, 9)),
        (60, ring_packet(OP_WRITE, 0, ADDR_WEIGHT0 + 1, 7)),
    ]
    first, second, out = chain(idle_clk(800), ring_lines_with(packets, ring_cycles))
    assert out[21:24] == [(1, 1, 0x00), (1, 0, ADDR_WINDOW), (1, 0, 5)]
    assert out[33] == (1, 0, 16)
    assert out[43] == (1, 0, 5)
    assert out[51] == (1, 1, (OP_BROADCAST << 6))
    first_shadow = first.ring_trace[-1]["shadow"]
    second_shadow = second.ring_trace[-1]["shadow"]
    assert first_shadow[ADDR_WINDOW] == 16 and second_shadow[ADDR_WINDOW] == 5
    assert first_shadow[3] == 9 and second_shadow[3] == 9
    assert first_shadow[1] == 7 and second_shadow[1] == 60


# configuration transfer

def test_commit_busy_and_dropped_write():
    ring_cycles = ring_edge_count_for(900)
    packets = [
        (20, ring_packet(OP_WRITE, 0, ADDR_WINDOW, 4)),
        (24, ring_packet(OP_WRITE, 0, ADDR_COMMIT, 1)),
        (27, ring_packet(OP_WRITE, 0, ADDR_WEIGHT0, 1)),
        (30, ring_packet(OP_READ, 0, ADDR_STATUS)),
        (80, ring_packet(OP_READ, 0, ADDR_STATUS)),
    ]
    model = CprModel(lanes=2)
    _, ring_out = model.run(idle_clk(900), ring_lines_with(packets, ring_cycles))
    assert ring_out[32][2] & (STATUS_BUSY | STATUS_DROPPED) == STATUS_BUSY | STATUS_DROPPED
    assert ring_out[82][2] == STATUS_DROPPED
    assert not ring_out[82][2] & STATUS_ACTIVE_DEFAULT
    loads = [k for k, t in enumerate(model.trace) if t["load"]]
    assert len(loads) == 1
    assert model.trace[loads[0]]["config"][ADDR_WINDOW] == 4
    assert model.trace[loads[0] + 1]["restart"]
    assert model.trace[loads[0]]["config"][ADDR_WEIGHT0] == 64
    busy = [t["busy"] for t in model.ring_trace]
    assert busy[24] is False and busy[26] is True and busy[81] is False


def test_busy_clears_on_a_snapshot_requested_in_the_snapshot_state():
    clk_lines = idle_clk(700)
    for k in range(300, 324):
        clk_lines[k] = (0,) + clk_lines[k][1:]
    ring_cycles = ring_edge_count_for(700)
    for commit_edge in range(12, 90, 3):
        packets = [(commit_edge, ring_packet(OP_WRITE, 0, ADDR_COMMIT, 1))]
        model = CprModel(lanes=2)
        model.run(clk_lines, ring_lines_with(packets, ring_cycles))
        trace = model.ring_trace
        clear = next(j for j in range(commit_edge + 3, ring_cycles) if not trace[j]["busy"])
        raised = max(j for j in range(commit_edge, clear)
                     if trace[j]["status_request"] == 1 and trace[j - 1]["status_request"] == 0)
        assert trace[raised - 1]["state"] == COMMIT_SNAPSHOT
        if clear < 60:
            assert trace[clear]["mirror"][2] == 0


def test_commit_during_compute_reset_loads_after_it():
    clk_lines = idle_clk(900)
    for k in range(300, 400):
        clk_lines[k] = (0,) + clk_lines[k][1:]
    ring_cycles = ring_edge_count_for(900)
    packets = [
        (80, ring_packet(OP_WRITE, 0, ADDR_WINDOW, 9)),
        (84, ring_packet(OP_WRITE, 0, ADDR_COMMIT, 1)),
        (88, ring_packet(OP_READ, 0, ADDR_STATUS)),
        (150, ring_packet(OP_READ, 0, ADDR_STATUS)),
    ]
    model = CprModel(lanes=2)
    _, ring_out = model.run(clk_lines, ring_lines_with(packets, ring_cycles))
    resets = [k for k, t in enumerate(model.trace) if t["rst"]]
    loads = [k for k, t in enumerate(model.trace) if t["load"]]
    assert resets[-1] == 401 and loads == [402]
    assert ring_out[90][2] == STATUS_BUSY | STATUS_COMPUTE_RESET | STATUS_ACTIVE_DEFAULT
    assert ring_out[152][2] == 0
    assert model.trace[402]["config"][ADDR_WINDOW] == 9


def test_ring_reset_clears_shadows_on_third_edge():
    ring_cycles = ring_edge_count_for(900)
    lines = ring_lines_with([(20, ring_packet(OP_WRITE, 0, ADDR_WINDOW, 3))], ring_cycles)
    for j in range(100, 108):
        lines[j] = (0, 0, 0, 0)
    model = CprModel(lanes=2)
    _, ring_out = model.run(idle_clk(900), lines)
    windows = [t["shadow"][ADDR_WINDOW] if t["shadow"] else None for t in model.ring_trace]
    resets = [j for j, t in enumerate(model.ring_trace) if t["rst"]]
    assert resets[:8] == list(range(2, 10)) and resets[8:] == list(range(102, 110))
    assert windows[103] == 3 and windows[104] == 16
    assert all(ring_out[j] == (0, 0, 0) for j in range(102, 110))



def scan_lines(clk_lines, first, last):
    return [line + (1 if first <= k < last else 0,) for k, line in enumerate(clk_lines)]


def reset_edges(trace, first=100):
    return [k for k, entry in enumerate(trace) if entry["rst"] and k >= first]


# rst_n low on clk lines 500 to 523, ring_rst_n low on ring lines 140 to 147
def scan_reset_lines():
    clk_lines = idle_clk(900)
    for k in range(500, 524):
        clk_lines[k] = (0,) + clk_lines[k][1:]
    ring_cycles = ring_edge_count_for(900)
    ring_lines = ring_lines_with([(118, ring_packet(OP_READ, 0, ADDR_STATUS))], ring_cycles)
    for j in range(140, 148):
        ring_lines[j] = (0, 0, 0, 0)
    return clk_lines, ring_lines


def test_scan_mode_bypasses_the_reset_synchronisers():
    clk_lines, ring_lines = scan_reset_lines()
    model = CprModel(lanes=2)
    model.run(clk_lines, ring_lines)
    assert reset_edges(model.trace) == list(range(502, 526))
    assert reset_edges(model.ring_trace) == list(range(142, 150))

    model = CprModel(lanes=2)
    _, ring_out = model.run(scan_lines(clk_lines, 400, 700), ring_lines)
    assert reset_edges(model.trace) == list(range(500, 524))
    assert reset_edges(model.ring_trace) == list(range(140, 148))
    assert ring_out[120][2] & STATUS_COMPUTE_RESET


def test_scan_mode_falling_after_a_release_asserts_the_reset_again():
    clk_lines, ring_lines = scan_reset_lines()
    model = CprModel(lanes=2)
    model.run(scan_lines(clk_lines, 400, 525), ring_lines)
    assert reset_edges(model.trace) == list(range(500, 524)) + [525]

    # clk line 637 is applied between ring edges 148 and 149
    model = CprModel(lanes=2)
    model.run(scan_lines(clk_lines, 400, 637), ring_lines)
    assert reset_edges(model.ring_trace) == list(range(140, 148)) + [149]
