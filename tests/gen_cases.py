#!/usr/bin/env python3

import argparse
import cmath
import copy
import itertools
import math
import random
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.append(str(ROOT))

from model.cpr_model import CprModel, cordic_phase, cos_sin, decide  # noqa: E402

LANES = 2
DATA_BITS = 40 * LANES
CLK_PS = 935
CLK_INPUT_LEAD_PS = 700
RING_PS = 4000
RING_FIRST_PS = 2003
RST_CYCLES = 24
RING_RST_CYCLES = 8
LATENCY = 29
LOOP_CYCLES = 13

OP_DONE = 0
OP_WRITE = 1
OP_READ = 2
OP_BROADCAST = 3

WINDOW = 0x0B
SLICE_LEVEL = 0x0C
COMMIT = 0x0D
STATUS = 0x0E
CAUSAL_LOW = 0x10
CAUSAL_HIGH = 0x11
SMOOTH_LOW = 0x12
SMOOTH_HIGH = 0x13

BUSY = 0x01
DROPPED = 0x02
COMPUTE_RESET = 0x04
ACTIVE_DEFAULT = 0x08
SHADOW_DEFAULT = 0x10

DEFAULTS = {k: 64 - 4 * k for k in range(11)}
DEFAULTS[WINDOW] = 16
DEFAULTS[SLICE_LEVEL] = 128

LEVELS = (-384, -128, 128, 384)


def clk_time(k):
    return CLK_PS * k + CLK_PS


def ring_time(j):
    return RING_PS * j + RING_FIRST_PS


def clamp10(x):
    return max(-512, min(511, x))


def rnd8(v):
    if v >= 0:
        return (v + 128) >> 8
    return -((-v + 128) >> 8)


def derotate(sample, cos, sin):
    i, q = sample
    return (clamp10(rnd8(i * cos + q * sin)), clamp10(rnd8(q * cos - i * sin)))


# both polarizations share the laser phase
class Channel:
    def __init__(self, rng, noise=20.0, linewidth=0.03, offset=0.003, phase=0.0):
        self.rng = rng
        self.noise = noise
        self.linewidth = linewidth
        self.offset = offset
        self.phase = phase

    def step(self):
        self.phase += self.offset
        if self.linewidth:
            self.phase += self.rng.gauss(0.0, self.linewidth)

    def block(self):
        turn = cmath.exp(1j * self.phase)
        samples = []
        for _ in range(2 * LANES):
            symbol = complex(self.rng.choice(LEVELS), self.rng.choice(LEVELS)) * turn
            if self.noise:
                symbol += complex(self.rng.gauss(0.0, self.noise), self.rng.gauss(0.0, self.noise))
            samples.append((clamp10(round(symbol.real)), clamp10(round(symbol.imag))))
        return samples


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.channel = Channel(self.rng)
        self.clk_lines = []
        self.ring_lines = []
        self.valid_pattern = lambda case, k: 0
        self.invalid_data = "hold"
        self.frame_period = 56
        self.frame_chance = 0.0
        self.overrides = {}
        self.clk_resets = []
        self.scan_windows = []
        self.reading = False
        self.ring_rst_n = 1
        self.gap_junk = False
        self.valid_count = 0
        self.last_block = (0, [(0, 0)] * (2 * LANES))
        self.outputs = None
        self.trace = None
        self.ring_trace = None
        self.checks = []
        self.clk_checks = []

    # timeline

    def now(self):
        last = 0
        if self.clk_lines:
            last = clk_time(len(self.clk_lines) - 1)
        if self.ring_lines:
            last = max(last, ring_time(len(self.ring_lines) - 1))
        return last

    def next_clk_line(self):
        k = len(self.clk_lines)
        rst_n = 0 if any(start <= k < end for start, end in self.clk_resets) else 1
        scan_mode = 1 if any(start <= k < end for start, end in self.scan_windows) else 0
        valid = 1 if self.valid_pattern(self, k) else 0
        self.channel.step()
        if valid:
            samples = self.overrides.get(k) or self.channel.block()
            self.valid_count += 1
            frame = 1 if self.valid_count % self.frame_period == 0 else 0
            if self.frame_chance and self.rng.random() < self.frame_chance:
                frame = 1
            self.last_block = (frame, samples)
        elif self.invalid_data == "junk":
            frame = self.rng.randrange(2)
            samples = [(self.rng.randrange(-512, 512), self.rng.randrange(-512, 512))
                       for _ in range(2 * LANES)]
        else:
            frame, samples = self.last_block
        self.clk_lines.append((rst_n, valid, frame, samples, scan_mode))
        self.outputs = None

    # the model simulates only the ring edges that come before the last clk edge
    def pad_clk(self, until_ps):
        while not self.clk_lines or clk_time(len(self.clk_lines) - 1) < until_ps:
            self.next_clk_line()

    def pad_ring(self, until_ps):
        while ring_time(len(self.ring_lines)) < until_ps:
            self.ring_lines.append((self.ring_rst_n, 0, 0, 0))
            self.outputs = None

    # with reading set, firmware reads the phases back to back while the traffic runs
    def run(self, cycles):
        end = len(self.clk_lines) + cycles
        while self.reading and ring_time(len(self.ring_lines) + 11) <= clk_time(end - 1):
            read_phases(self)
        while len(self.clk_lines) < end:
            self.next_clk_line()
        self.pad_ring(self.now())

    def beat(self, valid, sop, data):
        self.ring_lines.append((self.ring_rst_n, valid, sop, data & 0xFF))
        self.outputs = None
        self.pad_clk(self.now())
        return len(self.ring_lines) - 1

    def gap(self, beats):
        for _ in range(beats):
            if self.gap_junk:
                self.beat(0, self.rng.randrange(2), self.rng.randrange(256))
            else:
                self.beat(0, 0, 0)

    def traffic(self, pattern, invalid_data="hold"):
        patterns = {
            "full": lambda case, k: 1,
            "idle": lambda case, k: 0,
            "partial": lambda case, k: k % 2 == 0,
        }
        self.valid_pattern = patterns.get(pattern, pattern)
        self.invalid_data = invalid_data

    # a reset may start on lines already built, which are patched
    def clk_reset(self, start=None, cycles=RST_CYCLES):
        if start is None:
            start = len(self.clk_lines)
        for k in range(start, min(start + cycles, len(self.clk_lines))):
            self.clk_lines[k] = (0,) + tuple(self.clk_lines[k][1:])
        self.clk_resets.append((start, start + cycles))
        self.outputs = None
        return start

    def scan(self, start=None, cycles=1):
        if start is None:
            start = len(self.clk_lines)
        for k in range(start, min(start + cycles, len(self.clk_lines))):
            self.clk_lines[k] = tuple(self.clk_lines[k][:4]) + (1,)
        self.scan_windows.append((start, start + cycles))
        self.outputs = None
        return start

    def ring_reset(self, start=None, cycles=RING_RST_CYCLES):
        if start is None:
            start = len(self.ring_lines)
        for j in range(start, len(self.ring_lines)):
            self.ring_lines[j] = (0,) + tuple(self.ring_lines[j][1:])
        self.ring_rst_n = 0
        self.gap(start + cycles - len(self.ring_lines))
        self.ring_rst_n = 1
        self.outputs = None
        return start

    def start(self):
        self.clk_reset()
        self.ring_reset()
        self.pad_clk(clk_time(RST_CYCLES + 8))
        self.gap(4)

    # firmware

    def packet(self, op, hop, address, data=0, gaps=(0, 0)):
        header = self.beat(1, 1, (op << 6) | hop)
        self.gap(gaps[0])
        self.beat(1, 0, address)
        self.gap(gaps[1])
        data_beat = self.beat(1, 0, data)
        return header, data_beat

    def write(self, address, value, gaps=(0, 0)):
        return self.packet(OP_WRITE, 0, address, value, gaps)[1]

    def read(self, address, gaps=(0, 0)):
        return self.packet(OP_READ, 0, address, 0, gaps)[1]

    def commit(self):
        return self.write(COMMIT, 1)

    def simulate(self):
        if self.outputs is None:
            model = CprModel(lanes=LANES)
            self.outputs = model.run(self.clk_lines, self.ring_lines)
            self.trace = model.trace
            self.ring_trace = model.ring_trace
        return self.outputs

    def fork(self):
        twin = copy.copy(self)
        twin.clk_lines = list(self.clk_lines)
        twin.ring_lines = list(self.ring_lines)
        twin.clk_resets = list(self.clk_resets)
        twin.scan_windows = list(self.scan_windows)
        twin.overrides = dict(self.overrides)
        twin.checks = []
        twin.clk_checks = []
        twin.rng = random.Random()
        twin.rng.setstate(self.rng.getstate())
        twin.channel = copy.copy(self.channel)
        twin.channel.rng = twin.rng
        twin.outputs = twin.trace = twin.ring_trace = None
        return twin

    def lookahead(self, cycles=240):
        ahead = self.fork()
        ahead.run(cycles)
        ahead.simulate()
        return ahead

    def ring_out(self, beat):
        out = self.simulate()[1][beat]
        assert out is not None, f"{self.name}: ring line {beat} unknown"
        return out

    def value(self, beat):
        valid, sop, data = self.ring_out(beat)
        assert valid == 1 and sop == 0, f"{self.name}: ring line {beat} carries no data beat"
        return data

    # the polls run first on a fork, so the model runs once for each poll loop
    def poll(self, done, limit=40, interval=0):
        ahead = self.fork()
        beats = []
        for _ in range(limit):
            beats.append(ahead.read(STATUS))
            ahead.gap(interval)
        ahead.run(4)
        for count, beat in enumerate(beats):
            status = ahead.value(beat)
            if done(status):
                break
        else:
            raise AssertionError(f"{self.name}: STATUS never met the poll condition")
        for index in range(count + 1):
            if index:
                self.gap(interval)
            self.read(STATUS)
        self.outputs = ahead.outputs
        self.trace = ahead.trace
        self.ring_trace = ahead.ring_trace
        return status

    def wait_idle(self):
        return self.poll(lambda status: not status & BUSY)

    def configure(self, registers, wait=True):
        for address, value in registers.items():
            self.write(address, value)
        self.commit()
        if wait:
            return self.wait_idle()
        return None

    def expect(self, beat, expected, what):
        self.checks.append((beat, expected, what))

    def expect_clk(self, line, dm_valid, what):
        self.clk_checks.append((line, dm_valid, what))

    def expect_read(self, address, value, what=None):
        self.expect(self.read(address), (1, 0, value), what or f"read of 0x{address:02x}")

    # output

    def finish(self, drain=LATENCY + 8):
        self.traffic("idle")
        self.run(drain)
        clk_out, ring_out = self.simulate()
        for beat, expected, what in self.checks:
            got = self.ring_out(beat)
            assert tuple(got) == expected, f"{self.name}: {what} gave {got}, expected {expected}"
        for line, dm_valid, what in self.clk_checks:
            got = clk_out[line]
            assert got is not None and got[0] == dm_valid, f"{self.name}: {what} gave {got}"
        return clk_out, ring_out


def pack(samples):
    word = 0
    for lane, (i, q) in enumerate(samples):
        word |= ((i & 0x3FF) | ((q & 0x3FF) << 10)) << (20 * lane)
    return word


def clk_word(line, out):
    rst_n, valid, frame, samples, scan_mode = line
    word = (1 << 4 | scan_mode << 3 | rst_n << 2 | valid << 1 | frame) << DATA_BITS | pack(samples)
    word <<= 3 + DATA_BITS
    if out is not None:
        dm_valid, dm_frame, dm_samples = out
        word |= (1 << 2 | dm_valid << 1 | dm_frame) << DATA_BITS | pack(dm_samples)
    return word


def ring_word(line, out):
    rst_n, valid, sop, data = line
    word = (1 << 3 | rst_n << 2 | valid << 1 | sop) << 8 | data
    word <<= 11
    if out is not None:
        out_valid, out_sop, out_data = out
        word |= (1 << 2 | out_valid << 1 | out_sop) << 8 | out_data
    return word


def write_case(case, outdir):
    clk_out, ring_out = case.finish()
    ring_count = len(ring_out)
    digits = (2 * DATA_BITS + 8 + 3) // 4
    with open(outdir / f"{case.name}.clk.hex", "w") as handle:
        for line, out in zip(case.clk_lines, clk_out):
            handle.write(f"{clk_word(line, out):0{digits}x}\n")
    with open(outdir / f"{case.name}.ring.hex", "w") as handle:
        for line, out in zip(case.ring_lines[:ring_count], ring_out[:ring_count]):
            handle.write(f"{ring_word(line, out):06x}\n")
    valid_out = sum(1 for out in clk_out if out is not None and out[0])
    print(f"{case.name}: {len(case.clk_lines)} clk lines, {ring_count} ring lines, "
          f"{valid_out} valid output blocks")


TESTS = {}
WORKLOAD_CYCLES = 12000


def test(function):
    TESTS[function.__name__] = function
    return function


def read_phases(case):
    return [case.read(address) for address in (CAUSAL_LOW, CAUSAL_HIGH, SMOOTH_LOW, SMOOTH_HIGH)]


def phase_values(case, beats):
    low, high, smooth_low, smooth_high = (case.value(beat) for beat in beats)
    return low | (high & 3) << 8, smooth_low | (smooth_high & 3) << 8


def crossings(values, boundary):
    count = 0
    for before, after in zip(values, values[1:]):
        step = (after - before) % 1024
        if 0 < step < 256 and (boundary - 1 - before) % 1024 < step:
            count += 1
    return count


@test
def workload():
    case = Case("workload", 1)
    case.start()
    case.traffic("full")
    case.reading = True
    case.run(WORKLOAD_CYCLES - len(case.clk_lines))
    return case


@test
def partial():
    case = Case("partial", 2)
    case.start()
    case.configure({WINDOW: 15})
    case.traffic("partial")
    case.run(1600)
    case.configure({WINDOW: 16})
    case.run(1600)
    return case


@test
def idle():
    case = Case("idle", 3)
    case.start()
    case.traffic("full")
    case.run(300)
    for down in (5, 15, 16, 17, 20, 21, 22, 30, 35, 64):
        case.traffic("idle")
        case.run(down)
        case.traffic("full")
        case.run(100)
    case.traffic("idle")
    case.run(40)
    case.configure({WINDOW: 9})
    case.run(600)
    case.traffic("full")
    case.run(300)
    return case


@test
def irregular():
    case = Case("irregular", 4)
    case.frame_period = 1 << 30
    case.frame_chance = 0.08
    case.start()
    case.reading = True
    case.configure({WINDOW: 5})
    case.burst = True

    def bursts(case, k):
        if case.rng.random() < (0.08 if case.burst else 0.25):
            case.burst = not case.burst
        return case.burst and case.rng.random() < 0.85

    case.traffic(bursts, invalid_data="junk")
    case.run(1200)
    case.configure({WINDOW: 12})
    case.run(1200)

    # the window empties while the phases are read
    case.traffic("idle")
    case.run(200)

    # pairs of single blocks, so that each entry is once the last one left
    case.configure({WINDOW: 16})
    for spacing in range(1, 16):
        first = len(case.clk_lines) + 2
        case.traffic(lambda case, k, first=first, spacing=spacing: k in (first, first + spacing))
        case.run(100)
    return case


@test
def ring():
    case = Case("ring", 5)
    case.channel = Channel(case.rng, noise=12.0, linewidth=0.01, offset=0.012)
    case.gap_junk = True
    case.start()
    case.traffic("full")
    case.run(40)

    # reset values and unused addresses
    for address in range(COMMIT):
        case.expect_read(address, DEFAULTS[address])
    for address in (COMMIT, 0x0F, 0x14, 0x1F, 0x40, 0x7F, 0x80, 0xFF):
        case.expect_read(address, 0)
    case.expect(case.read(SMOOTH_HIGH), (1, 0, 0), "phase hold after reset")

    # write and read back
    shadow = dict(DEFAULTS)
    for address in range(WINDOW):
        shadow[address] = case.rng.randrange(256)
    shadow[SLICE_LEVEL] = 131
    for address in range(WINDOW):
        case.write(address, shadow[address])
    case.write(SLICE_LEVEL, shadow[SLICE_LEVEL])
    for address in range(COMMIT):
        case.expect_read(address, shadow[address])
    for value in (0x00, 0xFF, 0x31, 17, 4):
        case.write(WINDOW, value)
        case.expect_read(WINDOW, value & 0x1F)
    shadow[WINDOW] = 4

    # ignored writes
    for address in (STATUS, 0x0F, CAUSAL_LOW, CAUSAL_HIGH, SMOOTH_LOW, SMOOTH_HIGH, 0x14, 0xFF):
        case.write(address, 0xA5)
    for address in (0x0F, 0x14, 0xFF, 0):
        case.expect_read(address, shadow.get(address, 0))

    # executed headers turn to done
    header, _ = case.packet(OP_WRITE, 0, 5, 0x3C)
    case.expect(header, (1, 1, OP_DONE << 6), "executed write header")
    shadow[5] = 0x3C
    header, data = case.packet(OP_READ, 0, 5, 0xEE)
    case.expect(header, (1, 1, OP_DONE << 6), "executed read header")
    case.expect(data, (1, 0, 0x3C), "read data")

    # other slices
    for hop in (1, 2, 31, 63):
        header, data = case.packet(OP_WRITE, hop, 6, hop)
        case.expect(header, (1, 1, OP_WRITE << 6 | hop - 1), f"write header, hop {hop}")
        case.expect(data, (1, 0, hop), f"passed write data, hop {hop}")
        header, data = case.packet(OP_READ, hop, 6, 0x5A)
        case.expect(header, (1, 1, OP_READ << 6 | hop - 1), f"read header, hop {hop}")
        case.expect(data, (1, 0, 0x5A), f"passed read data, hop {hop}")
    for hop in (0, 9, 63):
        header, data = case.packet(OP_DONE, hop, 6, 0x99)
        case.expect(header, (1, 1, OP_DONE << 6 | hop), f"done header, hop {hop}")
        case.expect(data, (1, 0, 0x99), f"done data, hop {hop}")
    case.expect_read(6, shadow[6], "weight after foreign packets")

    # broadcast
    for hop, value in ((0, 0x5A), (7, 0x6B), (63, 0x7C)):
        header, data = case.packet(OP_BROADCAST, hop, 2, value)
        case.expect(header, (1, 1, OP_BROADCAST << 6 | hop), f"broadcast header, hop {hop}")
        case.expect(data, (1, 0, value), f"broadcast data, hop {hop}")
        case.expect_read(2, value, f"broadcast write, hop {hop}")
    shadow[2] = 0x7C

    # gaps inside packets
    for gaps in ((1, 0), (0, 3), (5, 2), (17, 1)):
        value = case.rng.randrange(256)
        case.write(7, value, gaps)
        case.expect(case.read(7, gaps[::-1]), (1, 0, value), f"read with gaps {gaps}")
        shadow[7] = value

    # cut and short packets, stray beats
    case.beat(1, 1, OP_WRITE << 6)
    case.beat(1, 0, 8)
    case.gap(3)
    case.expect_read(8, shadow[8], "write cut after its address")
    case.beat(1, 1, OP_WRITE << 6)
    case.expect_read(8, shadow[8], "write cut after its header")
    case.beat(1, 1, OP_READ << 6)
    case.gap(2)
    case.write(8, 0x42)
    shadow[8] = 0x42
    case.expect_read(8, 0x42, "write after a cut read")
    for data in (0x81, 0x00, 0xC0):
        case.expect(case.beat(1, 0, data), (1, 0, data), "stray beat")
    case.expect_read(8, 0x42, "read after stray beats")

    # commit requests
    case.write(COMMIT, 0)
    case.write(COMMIT, 0xFE)
    status = case.value(case.read(STATUS))
    assert not status & BUSY, "a commit without bit 0 started"
    case.commit()
    case.write(0x20, 0x5A)
    status = case.value(case.read(STATUS))
    assert status & (BUSY | DROPPED) == BUSY, f"write to 0x20 while busy gave STATUS 0x{status:02x}"
    case.wait_idle()
    case.write(3, 0x21)
    case.write(COMMIT, 0x03)
    shadow[3] = 0x21
    case.write(3, 0x77)
    case.write(COMMIT, 1)
    status = case.value(case.read(STATUS))
    assert status & (BUSY | DROPPED) == BUSY | DROPPED, f"write while busy gave STATUS 0x{status:02x}"
    status = case.wait_idle()
    assert status & DROPPED, "dropped flag cleared before the next commit"
    case.expect_read(3, 0x21, "write dropped while busy")
    case.commit()
    status = case.value(case.read(STATUS))
    assert not status & DROPPED, "dropped flag survived a commit"
    case.wait_idle()

    # phase reads while the estimates turn
    case.run(300)
    records = []
    for index in range(64):
        beats = [case.read(CAUSAL_LOW)]
        case.gap(index % 7)
        beats += [case.read(address) for address in (CAUSAL_HIGH, SMOOTH_LOW, SMOOTH_HIGH)]
        records.append(beats)
        if index % 8 == 3:
            case.read(CAUSAL_HIGH)
            case.read(SMOOTH_LOW)
    causal = [phase_values(case, beats)[0] for beats in records]
    smooth = [phase_values(case, beats)[1] for beats in records]
    for values, what in ((causal, "causal"), (smooth, "smoothed")):
        assert crossings(values, 0x100) and crossings(values, 0), f"{what} phase reads miss the carry or wrap"

    # a read of 0x10 sees the mirror as it stood before its edge
    mirror = [None] + [entry["mirror"] for entry in case.ring_trace]
    torn_causal = sum(1 for beats in records if mirror[beats[0]][0] >> 8 != mirror[beats[1]][0] >> 8)
    torn_smooth = sum(1 for beats in records if mirror[beats[0]][1] >> 8 != mirror[beats[3]][1] >> 8)
    assert torn_causal and torn_smooth, f"high bytes changed under the hold {torn_causal} and {torn_smooth} times"
    return case


COMMIT_REQUEST_STATE = 1
COMMIT_SNAPSHOT_STATE = 3


def clk_after(ring_edge):
    return (ring_time(ring_edge) - CLK_PS) // CLK_PS + 1


# clk edges of the load, of the acknowledge seen low and of busy clearing
def commit_timeline(case, beat):
    ahead = case.lookahead()
    trace = ahead.trace
    ring = ahead.ring_trace
    assert ring[beat]["state"] == COMMIT_REQUEST_STATE, f"{case.name}: commit at ring line {beat} did not start"
    load = next(k for k in range(clk_after(beat), len(trace)) if trace[k]["load"])
    ack_low = next(j for j in range(beat, len(ring)) if ring[j]["state"] == COMMIT_SNAPSHOT_STATE)
    done = next(j for j in range(ack_low, len(ring)) if ring[j]["busy"] is False)
    return load, clk_after(ack_low), clk_after(done)


# STATUS must be current when busy clears
def current_status(case):
    status = case.wait_idle()
    if status & COMPUTE_RESET:
        return "reset"
    edge = clk_after(len(case.ring_lines) - 1) - 1
    active_default = case.trace[edge]["active_default"]
    assert bool(status & ACTIVE_DEFAULT) == bool(active_default), \
        f"{case.name}: busy cleared with STATUS 0x{status:02x}, active default {active_default}"
    return active_default


def toggle(case, index, registers):
    for address, values in registers.items():
        case.write(address, values[index % len(values)])
    return case.commit()


@test
def commit():
    case = Case("commit", 6)
    case.start()
    case.reading = True
    case.traffic("full")
    case.run(200)

    # commits in mid-traffic
    case.configure({WINDOW: 7})
    case.run(150)
    weights = {address: case.rng.randrange(256) for address in range(WINDOW)}
    case.configure({**weights, SLICE_LEVEL: 112})
    case.run(150)
    case.configure({SLICE_LEVEL: 136, WINDOW: 1})
    case.configure(DEFAULTS)
    case.run(100)

    # a long stay at window 8, where every subtracted entry leaves from h[7]
    case.configure({WINDOW: 8})
    case.run(600)
    for window in (2, 16, 11):
        case.configure({WINDOW: window}, wait=False)
        case.gap(40)

    # commit after a clk reset, polled until busy clears
    case.wait_idle()
    case.clk_reset()
    case.run(8)
    status = case.value(case.read(STATUS))
    assert status & COMPUTE_RESET, f"STATUS 0x{status:02x} during a clk reset"
    case.run(RST_CYCLES)
    status = case.value(case.read(STATUS))
    assert status & ACTIVE_DEFAULT and not status & COMPUTE_RESET, f"STATUS 0x{status:02x} after a clk reset"
    status = case.configure({WINDOW: 10})
    assert not status & ACTIVE_DEFAULT, f"busy cleared with STATUS 0x{status:02x}"
    case.run(100)

    # rst_n in each cycle from the load to the mirror update
    offset = 0
    outcomes = set()
    while True:
        beat = toggle(case, offset, {0: (64, 0)})
        load, _, done = commit_timeline(case, beat)
        if load + offset > done:
            break
        case.clk_reset(load + offset - 2)
        outcomes.add(current_status(case))
        offset += 1
    assert offset > 20 and {0, 1} <= outcomes, f"{case.name}: {offset} reset positions, outcomes {outcomes}"
    return case


@test
def reset_clk():
    case = Case("reset_clk", 7)
    case.start()
    case.reading = True
    case.traffic("full")
    case.run(200)

    # alone in mid-traffic, from a tuned set
    for extra in range(3):
        weights = {address: case.rng.randrange(256) for address in range(WINDOW)}
        case.configure({**weights, WINDOW: 3 + extra, SLICE_LEVEL: 120 + extra})
        case.run(60 + extra)
        start = case.clk_reset()
        case.run(RST_CYCLES + 120)
        case.expect_clk(start + RST_CYCLES + 1 + LATENCY, 0, "block in the last cycle of reset")
        case.expect_clk(start + RST_CYCLES + 2 + LATENCY, 1, "block in the first cycle after reset")

    # single blocks at the end of the internal reset
    for late in (1, 2, 3):
        case.traffic("idle")
        case.run(40)
        start = case.clk_reset()
        offered = start + RST_CYCLES + late
        case.traffic(lambda case, k, offered=offered: k == offered)
        case.run(RST_CYCLES + 80)
        case.expect_clk(offered + LATENCY, 1 if late >= 2 else 0, f"single block {late} cycles after rst_n rises")
    case.traffic("full")
    case.run(100)

    # each cycle of a commit transfer
    offset = -2
    while True:
        beat = toggle(case, offset, {0: (64, 0), WINDOW: (16, 5)})
        load, ack_low, _ = commit_timeline(case, beat)
        first = clk_after(beat)
        if first + offset > ack_low:
            break
        case.clk_reset(first + offset - 2)
        current_status(case)
        offset += 1
    assert offset > 10, f"{case.name}: only {offset} reset positions"
    return case


@test
def reset_ring():
    case = Case("reset_ring", 8)
    case.start()
    case.reading = True
    case.traffic("full")
    case.run(200)
    tuned = {address: case.rng.randrange(256) for address in range(WINDOW)}
    tuned.update({WINDOW: 6, SLICE_LEVEL: 124})
    case.configure(tuned)
    case.run(100)

    # alone in mid-traffic, with a packet cut by it
    case.beat(1, 1, OP_WRITE << 6)
    case.beat(1, 0, 4)
    case.ring_reset()
    case.beat(1, 0, 0x11)
    case.run(100)

    # status, shadows and a full rewrite before the commit
    status = case.value(case.read(STATUS))
    assert status & SHADOW_DEFAULT and not status & ACTIVE_DEFAULT, f"STATUS 0x{status:02x} after a ring reset"
    for address in range(COMMIT):
        case.expect_read(address, DEFAULTS[address], f"shadow 0x{address:02x} after a ring reset")
    status = case.configure(tuned)
    assert not status & SHADOW_DEFAULT, f"STATUS 0x{status:02x} after the rewrite"
    case.run(100)

    # packets in the first cycles after the internal reset
    for late, value in ((1, 0x21), (2, 0x22), (3, 0x23)):
        start = case.ring_reset()
        case.gap(late)
        case.write(4, value)
        case.expect_read(4, value if late >= 2 else DEFAULTS[4], f"write {late} cycles after ring_rst_n rises")
        case.configure(tuned)

    # each cycle of a commit transfer
    offset = -1
    while True:
        case.simulate()
        old = case.trace[-1]["config"]
        beat = toggle(case, offset, {0: (64, 0), WINDOW: (16, 5)})
        ahead = case.lookahead()
        done = next(j for j in range(beat, len(ahead.ring_trace)) if ahead.ring_trace[j]["busy"] is False)
        if beat + offset > done:
            break
        case.ring_reset(beat + offset - 1)
        case.gap(2)
        status = case.value(case.read(STATUS))
        assert status & SHADOW_DEFAULT and not status & BUSY, f"STATUS 0x{status:02x} after a ring reset"
        active = case.trace[-1]["config"]
        assert active in (old, tuple(ahead.ring_trace[beat]["shadow"])), f"{case.name}: active set {active} is torn"
        case.gap(4)
        offset += 1
    assert offset > 8, f"{case.name}: only {offset} reset positions"
    return case


@test
def reset_both():
    case = Case("reset_both", 9)
    case.start()
    case.reading = True
    case.traffic("full")
    case.run(200)
    for trial in range(4):
        weights = {address: case.rng.randrange(256) for address in range(WINDOW)}
        case.configure({**weights, WINDOW: case.rng.randrange(1, 17)})
        case.run(50 + trial)
        start = case.clk_reset()
        ring_start = case.ring_reset()
        case.gap(ring_start + RING_RST_CYCLES + 2 - len(case.ring_lines))
        case.expect(case.read(STATUS) - 2, (1, 1, OP_DONE << 6), "packet in the first ring cycle after reset")
        case.run(120)
        case.expect_clk(start + RST_CYCLES + 1 + LATENCY, 0, "block in the last cycle of reset")
        case.expect_clk(start + RST_CYCLES + 2 + LATENCY, 1, "block in the first cycle after reset")

    # both during a commit transfer
    for offset in (0, 1, 3, 6, 10):
        beat = toggle(case, offset, {0: (64, 0), WINDOW: (16, 5)})
        case.ring_reset(beat + offset - 1)
        case.clk_reset(clk_after(beat + offset - 1))
        case.run(RST_CYCLES + 8)
        status = case.value(case.read(STATUS))
        assert status & SHADOW_DEFAULT and not status & BUSY, f"STATUS 0x{status:02x} after both resets"
        case.configure({0: 40})
        case.run(60)
    return case


PROBE = [(256, 0), (0, 256), (256, 0), (0, 256)]
PROBED_BLOCKS = 11


# a sample whose derotation on one axis is exactly target before rounding
def solve(cos, sin, target, axis):
    first_weight, second_weight = (cos, sin) if axis == 0 else (-sin, cos)
    for first in sorted(range(-512, 512), key=abs):
        if second_weight and (target - first * first_weight) % second_weight == 0:
            second = (target - first * first_weight) // second_weight
            if -512 <= second <= 511:
                return (first, second)
        if first_weight and (target - first * second_weight) % first_weight == 0:
            second = (target - first * second_weight) // first_weight
            if -512 <= second <= 511:
                return (second, first)
    raise AssertionError(f"no sample derotates to {target} with ({cos}, {sin})")


def numeric_blocks(cos, sin):
    half = 128
    ties = [solve(cos, sin, 60 * 256 + half, 0), solve(cos, sin, -60 * 256 - half, 0),
            solve(cos, sin, 20 * 256 + half, 1), solve(cos, sin, -100 * 256 - half, 1)]
    edges = [solve(cos, sin, 511 * 256 + half, 0), solve(cos, sin, -512 * 256 - half, 0),
             solve(cos, sin, 511 * 256 + half, 1), solve(cos, sin, -512 * 256 - half, 1)]
    small = [solve(cos, sin, half, 0), solve(cos, sin, -half, 0),
             solve(cos, sin, half, 1), solve(cos, sin, -half, 1)]
    corners = [(511, 511), (-512, -512), (511, -512), (-512, 511)]
    axes = [(-512, 0), (0, -512), (511, 0), (0, 511)]
    return [ties, edges, small, corners, axes] + final_tie_blocks(cos, sin)


# ties of both signs in every lane and on both axes, with low byte 0x80 or 0x88
def final_tie_blocks(cos, sin):
    blocks = []
    for axis in (0, 1):
        for shift in range(3):
            block = []
            for lane in range(2 * LANES):
                size = 256 * (70 * lane + 40)
                target = (size + 128, -size - 128, -size - 120)[(lane + shift) % 3]
                block.append(solve(cos, sin, target, axis))
            blocks.append(block)
    return blocks


THRESHOLD = 2 * DEFAULTS[SLICE_LEVEL]
OWN_WEIGHT = 128


# Derotated sums on which the other rounding moves y across a slicer threshold.
# The last two have low byte 0x88 and are not ties, but a rounding that reads bit 3
# wrongly takes them for one.
def threshold_ties(threshold):
    level = 256 * threshold
    return (level - 128, -level - 128, -128, -level - 120, -120)


def derotated_sums(sample, cos, sin):
    i, q = sample
    return (i * cos + q * sin, q * cos - i * sin)


def other_rounding(value):
    low = value >> 8
    return low + 1 if rnd8(value) == low else low


def tentative_correlation(samples, estimate, flipped=None):
    total_i = total_q = 0
    for lane, sample in enumerate(samples):
        sums = derotated_sums(sample, *estimate)
        y = [clamp10(rnd8(value)) for value in sums]
        if flipped and flipped[0] == lane:
            y[flipped[1]] = clamp10(other_rounding(sums[flipped[1]]))
        d_i, d_q = decide(y[0], THRESHOLD), decide(y[1], THRESHOLD)
        r_i, r_q = sample
        total_i += r_i * d_i + r_q * d_q
        total_q += r_q * d_i - r_i * d_q
    return total_i, total_q


# smoothed phase of a block when only WEIGHT0 is set
def own_phase(correlation):
    return cordic_phase(*(OWN_WEIGHT * part >> 8 for part in correlation))


# phase steps that the other rounding in each lane moves the block's own phase
def rounding_moves(samples, estimate, axis):
    phase = own_phase(tentative_correlation(samples, estimate))
    moves = []
    for lane in range(2 * LANES):
        moved = own_phase(tentative_correlation(samples, estimate, (lane, axis)))
        moves.append(abs((moved - phase + 512) % 1024 - 512))
    return moves


def tie_candidates(cos, sin, target, axis):
    first_weight, second_weight = (cos, sin) if axis == 0 else (-sin, cos)
    found = []
    if not first_weight or not second_weight:
        return found
    for first in range(-512, 512):
        rest = target - first * first_weight
        if rest % second_weight == 0 and -512 <= rest // second_weight <= 511:
            found.append((first, rest // second_weight))
    return sorted(found, key=lambda sample: -abs(complex(*sample)))[:4]


# Every lane of the block sits on a threshold tie of the tentative derotator, and
# the other rounding in any one lane moves the block's own phase. The largest
# samples are tried first because they move the correlation most.
def threshold_tie_block(estimate, axis, shift):
    ties = threshold_ties(THRESHOLD)
    options = [tie_candidates(*estimate, ties[(lane + shift) % len(ties)], axis) for lane in range(2 * LANES)]
    best, margin = None, 0
    for samples in itertools.product(*options):
        least = min(rounding_moves(samples, estimate, axis))
        if least > margin:
            best, margin = list(samples), least
    return best


# Smoothed CORDIC inputs on which y comes within one of zero after micro-rotation 7
# or 8. An x that is a few LSBs off, from the carry-save adders of stage 4, then
# turns the later rotations and the phase.
LATE_TURN_VECTORS = ((2020, 46), (2099, 55), (2367, 164), (2447, 170), (2486, 163), (2563, 167))


# On the diagonal y is zero after the first micro-rotation, so only there does
# stage 2 of the causal CORDIC take the second rotation upwards. Each lane
# (0, 150) is decided as 1 + j and correlates to 150 + 150j.
DIAGONAL_BLOCK = [(0, 150)] * (2 * LANES)
QUARTER_TURNS = ((256, 0), (0, 256), (-256, 0), (0, -256))


# a sample turned by an estimate that is a quarter turn, so that derotation gives it back exactly
def quarter_turn(sample, estimate):
    i, q = sample
    cos, sin = estimate
    return ((i * cos - q * sin) // 256, (i * sin + q * cos) // 256)


# a block whose correlation is target when it is sliced with the estimate (256, 0)
def correlated_block(target_i, target_q):
    threshold = 256

    # lanes with I = Q correlate to a real 2k * d
    real = {}
    for k in range(-512, 512):
        real.setdefault(2 * k * decide(k, threshold), k)

    for d_i, d_q in itertools.product((-3, -1, 1, 3), repeat=2):
        for r_i in range(-512, 512):
            if (target_q + r_i * d_q) % d_i:
                continue
            r_q = (target_q + r_i * d_q) // d_i
            if not -512 <= r_q < 512 or (decide(r_i, threshold), decide(r_q, threshold)) != (d_i, d_q):
                continue
            rest = target_i - (r_i * d_i + r_q * d_q)
            for first, second in itertools.product(real, repeat=2):
                third = rest - first - second
                if third in real:
                    return [(real[v], real[v]) for v in (first, second, third)] + [(r_i, r_q)] + [(0, 0)] * (2 * LANES - 4)
    raise AssertionError(f"no block correlates to ({target_i}, {target_q})")


# a block of equal lanes, the largest sample whose correlation with the estimate passes wanted
def designed_block(estimate, wanted, limit=160):
    samples = sorted(itertools.product(range(-limit, limit + 1), repeat=2), key=lambda s: (-abs(complex(*s)), s))
    for sample in samples:
        if wanted(tentative_correlation([sample], estimate)):
            return [sample] * (2 * LANES)
    raise AssertionError(f"no block meets the condition with the estimate {estimate}")


# odd taps whose pair clears while it holds Q alone (I zero) or I alone
ONE_SIDED_PAIRS = ((3, 0), (9, 1))


def block_correlation(case, block):
    return case.trace[block + 4]["c"] or (0, 0)


def tap_pair(case, block, tap):
    older, newer = block_correlation(case, block - tap), block_correlation(case, block + tap)
    return (older[0] + newer[0], older[1] + newer[1])


def smoothing_sum(case, block):
    weights = case.trace[block + 16]["config"]
    total = [weights[0] * part for part in block_correlation(case, block)]
    for tap in range(1, 11):
        for axis in (0, 1):
            total[axis] += weights[tap] * tap_pair(case, block, tap)[axis]
    return total


def numeric_case(final=None):
    case = Case("numeric", 10)
    case.channel = Channel(case.rng, noise=0.0, linewidth=0.0, offset=0.0)
    case.start()

    # late turns of the smoothed CORDIC, on pilot blocks that hold the causal phase at 0
    case.configure({0: OWN_WEIGHT, **{address: 0 for address in range(1, WINDOW)}, WINDOW: 1})
    case.traffic("full")
    case.run(40)
    turns = []
    for x, y in LATE_TURN_VECTORS:
        block = len(case.clk_lines) + 5
        case.overrides[block] = correlated_block(2 * x, 2 * y)
        turns.append((block, cordic_phase(x, y)))
        case.run(30)

    # threshold ties of the tentative derotators, designed on the estimate that each block meets
    case.channel.phase = 0.15
    case.run(30)
    tentative = []
    for axis in (0, 1):
        for shift in range(len(threshold_ties(THRESHOLD))):
            case.simulate()
            estimate = case.trace[-1]["table"]
            samples = threshold_tie_block(estimate, axis, shift)
            assert samples, f"numeric: no threshold ties with the estimate {estimate}"
            tentative.append((len(case.clk_lines), estimate, axis, samples))
            case.overrides[len(case.clk_lines)] = samples
            case.run(16)
    case.channel.phase = 0.0
    case.configure({WINDOW: 16})
    case.configure({0: 0, **{address: 40 for address in range(1, WINDOW)}})
    case.traffic("full")
    case.run(100)
    case.channel.offset = 0.005
    case.run(78)
    case.channel.offset = 0.0
    case.channel.phase = math.pi / 8
    case.run(200)

    # probed blocks, whose own correlation has weight zero
    designated = []
    for index in range(PROBED_BLOCKS):
        block = len(case.clk_lines) + 5
        designated.append(block)
        case.overrides[block] = final[index] if final else PROBE
        case.run(80)

    # full-scale noise
    for block in range(len(case.clk_lines) + 2, len(case.clk_lines) + 62):
        case.overrides[block] = [(case.rng.randrange(-512, 512), case.rng.randrange(-512, 512))
                                 for _ in range(2 * LANES)]
    case.run(160)

    # zero correlations
    for block in range(len(case.clk_lines) + 2, len(case.clk_lines) + 42):
        case.overrides[block] = [(0, 0)] * (2 * LANES)
    case.run(140)
    case.configure({address: 0 for address in range(WINDOW)})
    case.run(100)
    case.configure(DEFAULTS)
    case.run(100)

    # turns and quarter turns
    case.channel.offset = 0.01
    case.run(700)
    for _ in range(4):
        case.channel.offset = 0.01
        case.run(157)
        case.channel.offset = 0.0
        case.channel.phase = round(case.channel.phase / (math.pi / 2)) * (math.pi / 2)
        case.run(100)

    # a diagonal correlation, held by the empty window and read back
    case.configure({WINDOW: 1})
    case.run(40)
    case.simulate()
    estimate = case.trace[-1]["table"]
    block = len(case.clk_lines)
    case.overrides[block] = [quarter_turn(sample, estimate) for sample in DIAGONAL_BLOCK]
    case.traffic(lambda case, k, block=block: k <= block)
    case.run(60)
    diagonal = (block, estimate, [read_phases(case) for _ in range(2)])

    # odd-tap pairs with one half zero, cleared by a lone block
    # The centre and lone blocks correlate along their estimate, so that the
    # next tap starts from the same one.
    clears = []
    for tap, axis in ONE_SIDED_PAIRS:
        case.run(40)
        case.simulate()
        estimate = case.trace[-1]["table"]
        phase = case.trace[-1]["causal_phase"]
        held = len(case.clk_lines)
        centre = held + tap
        cleared = centre + 40
        case.overrides[held] = designed_block(estimate, lambda c, axis=axis: c[axis] == 0 and c[1 - axis] != 0)
        case.overrides[centre] = case.overrides[cleared] = designed_block(estimate, lambda c: cordic_phase(*c) == phase)
        case.traffic(lambda case, k, blocks=(held, centre, cleared): k in blocks)
        case.run(cleared - held + LATENCY + 11)
        clears.append((tap, axis, held, centre, cleared))
    return case, designated, turns, tentative, diagonal, clears


@test
def numeric():
    probe, designated, _, _, _, _ = numeric_case()
    clk_out = probe.simulate()[0]
    final = []
    estimates = []
    for block in designated:
        samples = clk_out[block + LATENCY][2]
        cos, sin = samples[0][0], -samples[0][1]
        assert samples[1] == (sin, cos), f"numeric: probe of block {block} gave {samples}"
        estimates.append((cos, sin))
        final.append(numeric_blocks(cos, sin)[len(final)])
    case, _, turns, tentative, diagonal, clears = numeric_case(final)
    clk_out = case.simulate()[0]
    for block, (cos, sin), samples in zip(designated, estimates, final):
        expected = [derotate(sample, cos, sin) for sample in samples]
        got = clk_out[block + LATENCY][2]
        assert got == expected, f"numeric: block {block} gave {got}, expected {expected} with ({cos}, {sin})"
    for block, estimate, axis, samples in tentative:
        assert case.trace[block]["est"] == estimate, f"numeric: tie block {block} met {case.trace[block]['est']}"
        for sample in samples:
            value = derotated_sums(sample, *estimate)[axis]
            assert value in threshold_ties(THRESHOLD), f"numeric: tie block {block} sums to {value}"
            assert decide(rnd8(value), THRESHOLD) != decide(other_rounding(value), THRESHOLD)
        got = case.trace[block + LATENCY]["out_phase"]
        assert got == own_phase(tentative_correlation(samples, estimate)), f"numeric: tie block {block} has the phase {got}"
        assert min(rounding_moves(samples, estimate, axis)) > 0, f"numeric: a tie of block {block} moves nothing"
    for block, phase in turns:
        assert case.trace[block]["est"] == (256, 0), f"numeric: block {block} met the estimate {case.trace[block]['est']}"
        got = case.trace[block + LATENCY]["out_phase"]
        assert got == phase, f"numeric: late-turn block {block} has the smoothed phase {got}, expected {phase}"
    assert any(entry["S"] == (0, 0) and entry["A"] for entry in case.trace), "numeric: no zero correlation sum"
    block, estimate, reads = diagonal
    assert estimate in QUARTER_TURNS and case.trace[block]["est"] == estimate, \
        f"numeric: diagonal block {block} met the estimate {case.trace[block]['est']}"
    correlation = case.trace[block + 4]["c"]
    assert correlation and abs(correlation[0]) == abs(correlation[1]) > 0, f"numeric: diagonal block has c {correlation}"
    for beats in reads:
        causal = phase_values(case, beats)[0]
        assert causal == cordic_phase(*correlation) and causal % 256 == 128, f"numeric: diagonal phase read as {causal}"

    # a bank that kept the one-sided pair would turn the lone block
    assert [entry[:2] for entry in clears] == list(ONE_SIDED_PAIRS), f"numeric: one-sided pairs {clears}"
    for tap, axis, held, centre, cleared in clears:
        pair = tap_pair(case, centre, tap)
        assert pair[axis] == 0 and pair[1 - axis], f"numeric: tap {tap} pair holds {pair}"
        assert case.trace[centre]["est"] == case.trace[cleared]["est"], f"numeric: tap {tap} segment moved the estimate"
        later = [block for block in range(centre + 1, cleared + 11) if case.trace[block + 4]["c"] is not None]
        assert later == [cleared] and tap_pair(case, cleared, tap) == (0, 0), \
            f"numeric: tap {tap} pair is next loaded by blocks {later}"
        total = smoothing_sum(case, cleared)
        got = case.trace[cleared + LATENCY]["out_phase"]
        assert got == cordic_phase(*(part >> 8 for part in total)), f"numeric: block {cleared} has the phase {got}"
        weight = case.trace[cleared + 16]["config"][tap]
        stale = cordic_phase(*((part + weight * held_part) >> 8 for part, held_part in zip(total, pair)))
        samples = case.clk_lines[cleared][3]
        expected = [derotate(sample, *cos_sin(got)) for sample in samples]
        assert clk_out[cleared + LATENCY][2] == expected, f"numeric: lone block {cleared} gave {clk_out[cleared + LATENCY]}"
        assert expected != [derotate(sample, *cos_sin(stale)) for sample in samples], \
            f"numeric: a stale tap {tap} bank leaves block {cleared} as it is"
    for key in ("causal_phase", "smooth_phase"):
        phases = [entry[key] for entry in case.trace if entry["known"] and not entry["rst"]]
        assert crossings(phases, 0) >= 2, f"numeric: {key} never wraps"
        assert {0, 256, 512, 768} <= set(phases), f"numeric: {key} misses a quarter turn"
    return case


def loop_case(stepped):
    case = Case("loop", 11)
    case.channel = Channel(case.rng, noise=8.0, linewidth=0.0, offset=0.0)
    case.start()
    case.reading = True
    case.traffic("full")
    steps = []
    for index, (window, angle) in enumerate(((1, 0.4), (16, -0.3), (7, 0.35), (2, -0.4), (16, 0.25))):
        case.configure({WINDOW: window})
        case.run(150)
        steps.append(len(case.clk_lines))
        if index < stepped:
            case.channel.phase += angle
        case.run(150)
    return case, steps


@test
def loop():
    runs = []
    for stepped in range(6):
        case, steps = loop_case(stepped)
        case.simulate()
        runs.append(case)
    for index, block in enumerate(steps):
        before, after = runs[index].trace, runs[index + 1].trace
        first = next(k for k in range(block, len(after)) if after[k]["est"] != before[k]["est"])
        assert first - block + 1 == LOOP_CYCLES, f"loop: step at block {block} first steers block {first}"
    return runs[-1]


# clk line in force at a ring edge, whose rst_n a bypassed synchroniser passes on at once
def clk_line_at(edge):
    return (ring_time(edge) - CLK_PS + CLK_INPUT_LEAD_PS) // CLK_PS


def bypass_seen(case, clk_lines, ring_beats):
    normal = case.fork()
    normal.clk_lines = [tuple(line[:4]) + (0,) for line in case.clk_lines]
    clk_normal, ring_normal = normal.simulate()
    clk_scan, ring_scan = case.simulate()
    for line in clk_lines:
        assert clk_scan[line] is not None and clk_scan[line] != clk_normal[line], \
            f"{case.name}: clk line {line} gives {clk_scan[line]} with and without scan_mode"
    for beat in ring_beats:
        assert ring_scan[beat] is not None and ring_scan[beat] != ring_normal[beat], \
            f"{case.name}: ring line {beat} gives {ring_scan[beat]} with and without scan_mode"


@test
def scan_reset():
    case = Case("scan_reset", 12)
    case.start()
    case.reading = True
    case.traffic("full")
    case.run(200)
    tuned = {address: case.rng.randrange(256) for address in range(WINDOW)}
    tuned.update({WINDOW: 5, SLICE_LEVEL: 126})
    case.configure(tuned)
    case.run(100)
    clk_shown = []
    ring_shown = []

    # scan_mode alone
    case.scan(cycles=150)
    case.run(200)

    # clk reset in scan_mode, STATUS read on the ring edges that see it start and end
    case.scan(cycles=RST_CYCLES + 200)
    case.run(40)
    edge = len(case.ring_lines)
    start = clk_line_at(edge)
    release_edge = next(e for e in range(edge, edge + 20) if clk_line_at(e) >= start + RST_CYCLES)
    release = clk_line_at(release_edge)
    case.clk_reset(start, release - start)
    beat = case.read(STATUS)
    assert case.value(beat) & COMPUTE_RESET, f"STATUS 0x{case.value(beat):02x} as a bypassed clk reset starts"
    ring_shown.append(beat)
    case.gap(release_edge - len(case.ring_lines))
    beat = case.read(STATUS)
    assert not case.value(beat) & COMPUTE_RESET, f"STATUS 0x{case.value(beat):02x} as a bypassed clk reset ends"
    ring_shown.append(beat)
    case.run(100)
    case.expect_clk(start, 0, "dm_valid on the first edge of a bypassed clk reset")
    case.expect_clk(release + LATENCY, 1, "block on the first edge after a bypassed clk reset")
    clk_shown += [start, start + 1, release + LATENCY]

    # ring reset in scan_mode, cutting a read, and a read on the first edge after it
    case.scan(cycles=200)
    case.run(40)
    header = case.read(STATUS) - 2
    case.ring_reset(header + 1)
    case.expect(header + 1, (0, 0, 0), "address beat on the first edge of a bypassed ring reset")
    case.expect(header + 2, (0, 0, 0), "data beat on the second edge of a bypassed ring reset")
    beats = read_phases(case)
    for beat, address in zip(beats, (CAUSAL_LOW, CAUSAL_HIGH, SMOOTH_LOW, SMOOTH_HIGH)):
        case.expect(beat, (1, 0, 0), f"read of 0x{address:02x} before the first snapshot")
    ring_shown += [header + 1, header + 2, beats[0] - 2]
    status = case.value(case.read(STATUS))
    assert status & SHADOW_DEFAULT, f"STATUS 0x{status:02x} after a bypassed ring reset"
    status = case.configure(tuned)
    assert not status & SHADOW_DEFAULT, f"STATUS 0x{status:02x} after the rewrite"
    case.run(100)

    # scan_mode rising inside a clk reset and falling on the edge after its release,
    # which leaves one edge out of reset that only a ring edge in that cycle can see
    edge = len(case.ring_lines) + 8
    start = case.clk_reset(clk_line_at(edge) - RST_CYCLES)
    case.scan(start + 10, RST_CYCLES - 9)
    case.gap(edge - len(case.ring_lines))
    beat = case.read(STATUS)
    assert not case.value(beat) & COMPUTE_RESET, f"STATUS 0x{case.value(beat):02x} on the edge between the resets"
    ring_shown.append(beat)
    case.run(RST_CYCLES + 100)
    case.expect_clk(start + RST_CYCLES + LATENCY, 0, "block dropped by the reset that returns")
    case.expect_clk(start + RST_CYCLES + 2 + LATENCY, 1, "block after the reset that returns")

    # scan_mode falling inside a ring reset that cuts a read
    header = case.read(STATUS) - 2
    case.scan(clk_line_at(header) - 20, clk_line_at(header + 4) - clk_line_at(header) + 20)
    case.ring_reset(header + 1)
    case.gap(2)
    case.write(WINDOW, 7)
    case.expect_read(WINDOW, 7, "write two ring edges after a ring reset")
    ring_shown += [header + 1, header + 2]
    case.configure(tuned)
    case.run(100)

    # both resets together in scan_mode, at their minimum length
    for trial in range(2):
        case.scan(cycles=RST_CYCLES + 120)
        start = case.clk_reset()
        ring_start = case.ring_reset()
        case.beat(1, 1, OP_READ << 6)
        case.beat(1, 0, STATUS)
        beat = case.beat(1, 0, 0)
        case.expect(ring_start + RING_RST_CYCLES, (1, 1, OP_DONE << 6), "header on the first edge after both resets")
        assert case.value(beat) & SHADOW_DEFAULT, f"STATUS 0x{case.value(beat):02x} after both resets"
        case.run(120)
        case.expect_clk(start + RST_CYCLES + LATENCY, 1, "block on the first edge after both resets")
        clk_shown.append(start + RST_CYCLES + LATENCY)
        ring_shown += [ring_start + RING_RST_CYCLES, beat]
        case.configure(tuned)
        case.run(60 + trial)

    bypass_seen(case, clk_shown, ring_shown)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="tests to build (default: all)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    args = parser.parse_args()
    outdir = Path(args.out)
    names = args.names or list(TESTS)
    if not args.check:
        outdir.mkdir(parents=True, exist_ok=True)
        for name in names:
            write_case(TESTS[name](), outdir)
        return

    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            write_case(TESTS[name](), Path(scratch))
        for fresh in sorted(Path(scratch).iterdir()):
            kept = outdir / fresh.name
            if not kept.is_file() or kept.read_bytes() != fresh.read_bytes():
                stale.append(fresh.name)
    if stale:
        print(f"out of date in {outdir}: {' '.join(stale)}")
        sys.exit(1)
    print(f"{len(names)} tests match {outdir}")


if __name__ == "__main__":
    main()
