import random

import pytest

from model.cpr_model import (
    ADDR_COMMIT,
    ADDR_SLICE_LEVEL,
    ADDR_WINDOW,
    CORDIC_ANGLES,
    COS_SIN,
    OP_WRITE,
    RESET_REGISTERS,
    CprModel,
    decide,
    effective_window,
    ring_edge_count,
    ring_packet,
    rnd8,
    sat10,
)
from model.test_model import rotated_block


def fold(x_in, y_in):
    ax, ay = abs(x_in), abs(y_in)
    swap = ay > ax
    return {
        "x": ay if swap else ax, "y": ax if swap else ay, "z": 0, "swap": swap,
        "x_negative": x_in < 0, "y_negative": y_in < 0, "zero": x_in == 0 and y_in == 0,
    }


def rotate_twice(stage, first):
    x, y, z = stage["x"], stage["y"], stage["z"]
    for i in (first, first + 1):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return dict(stage, x=x, y=y, z=z)


def unfold(stage):
    if stage["zero"]:
        return 0
    a = stage["z"]
    if stage["swap"]:
        a = 4096 - a
    if stage["x_negative"]:
        a = 8192 - a
    if stage["y_negative"]:
        a = -a
    return ((a % 16384 + 8) >> 4) % 1024


def products(samples, estimate):
    cos, sin = estimate
    return [(ri * cos, rq * sin, rq * cos, ri * sin) for ri, rq in samples]


def round_products(terms):
    return [(sat10(rnd8(a + b)), sat10(rnd8(c - d))) for a, b, c, d in terms]


def register_level(lanes, clk_lines, resets, configs, restarts):
    zeros = [(0, 0)] * (2 * lanes)
    old = {
        "in_valid": 0, "in_frame": 0, "in_data": zeros, "estimate": (256, 0),
        "valid": [0] * 30, "r1": zeros, "p1": None, "r2": zeros, "d2": None, "c3": (0, 0),
        "history": [(0, 0, 0, 0)] * 21, "S": (0, 0), "A": 0, "changed": [0] * 7,
        "causal": [None] * 5, "phase": 0, "table": (256, 0),
        "pairs": None, "weighted": None, "tree": None, "F": None,
        "smooth": [None] * 5, "smooth_phase": 0, "smooth_table": None, "final_estimate": None,
        "p27": None, "y28": None, "out": (0, 0, zeros),
        "write_pointer": 0, "write_enable": 0, "write_data": None, "write_address": 0,
        "ram": [None] * 32, "read_address": 0, "read_data": None, "read_register": None,
    }
    outputs = []
    for k, (_, eq_valid, eq_frame, samples) in enumerate(clk_lines):
        config = configs[k]
        new = dict(old)
        valid = old["valid"]
        new_valid = [0] * 30
        new["changed"] = changed = [0] * 7

        # delay line
        new["write_pointer"] = (old["write_pointer"] + 1) % 32
        new["write_enable"] = old["in_valid"]
        new["write_data"] = (old["in_frame"], old["in_data"])
        new["write_address"] = old["write_pointer"]
        new["ram"] = list(old["ram"])
        if old["write_enable"]:
            new["ram"][old["write_address"]] = old["write_data"]
        new["read_address"] = (old["write_pointer"] - 23) % 32
        new["read_data"] = old["ram"][old["read_address"]]
        new["read_register"] = old["read_data"]

        # input register and tentative loop
        new["in_valid"] = int(bool(eq_valid))
        if eq_valid:
            new["in_frame"] = int(bool(eq_frame))
            new["in_data"] = list(samples)
            new["estimate"] = old["table"]
        new_valid[1] = old["in_valid"]
        if old["in_valid"]:
            new["r1"] = old["in_data"]
            new["p1"] = products(old["in_data"], old["estimate"])
        new_valid[2] = valid[1]
        if valid[1]:
            threshold = 2 * config[ADDR_SLICE_LEVEL]
            new["r2"] = old["r1"]
            new["d2"] = [(decide(yi, threshold), decide(yq, threshold))
                         for yi, yq in round_products(old["p1"])]
        new_valid[3] = valid[2]
        if valid[2]:
            ci = cq = 0
            for (ri, rq), (di, dq) in zip(old["r2"], old["d2"]):
                ci += ri * di + rq * dq
                cq += rq * di - ri * dq
            new["c3"] = (ci, cq)

        # history and running sum
        window = effective_window(config[ADDR_WINDOW])
        history = old["history"]
        enter = valid[3]
        entry = (1, 1) + old["c3"] if enter else (0, 1) + history[0][2:]
        if restarts[k]:
            new["history"] = [entry] + [(h[0], 0, h[2], h[3]) for h in history[:20]]
            new["S"] = old["c3"] if enter else (0, 0)
            load = True
        else:
            new["history"] = [entry] + history[:20]
            leaving = history[window - 1]
            leave = leaving[0] and leaving[1]
            load = bool(enter or leave)
            if load:
                add = old["c3"] if enter else (0, 0)
                sub = leaving[2:] if leave else (0, 0)
                new["S"] = (old["S"][0] + add[0] - sub[0], old["S"][1] + add[1] - sub[1])
        if load:
            new["A"] = int(any(h[0] and h[1] for h in new["history"][:window]))

        # causal cordic
        changed[0] = int(load)
        for n in range(1, 6):
            changed[n] = old["changed"][n - 1]
        new["causal"] = list(old["causal"])
        if old["changed"][0]:
            new["causal"][0] = dict(fold(*old["S"]), A=old["A"])
        for n in range(1, 5):
            if old["changed"][n]:
                new["causal"][n] = rotate_twice(old["causal"][n - 1], 2 * (n - 1))
        if old["changed"][5] and old["causal"][4]["A"]:
            new["phase"] = unfold(rotate_twice(old["causal"][4], 8))
            changed[6] = 1
        if old["changed"][6]:
            new["table"] = COS_SIN[old["phase"]]

        # smoothing filter
        new_valid[15] = history[10][0]
        if history[10][0]:
            c = [(h[2], h[3]) if h[0] else (0, 0) for h in history]
            new["pairs"] = [c[10]] + [(c[10 - i][0] + c[10 + i][0], c[10 - i][1] + c[10 + i][1])
                                      for i in range(1, 11)]
        new_valid[16] = valid[15]
        if valid[15]:
            new["weighted"] = [(config[i] * p[0], config[i] * p[1]) for i, p in enumerate(old["pairs"])]
        new_valid[17] = valid[16]
        if valid[16]:
            w = old["weighted"]
            new["tree"] = [(sum(p[0] for p in w[:6]), sum(p[1] for p in w[:6])),
                           (sum(p[0] for p in w[6:]), sum(p[1] for p in w[6:]))]
        new_valid[18] = valid[17]
        if valid[17]:
            t = old["tree"]
            new["F"] = (t[0][0] + t[1][0], t[0][1] + t[1][1])

        # smoothed cordic and table
        new["smooth"] = list(old["smooth"])
        new_valid[19] = valid[18]
        if valid[18]:
            new["smooth"][0] = fold(old["F"][0] >> 8, old["F"][1] >> 8)
        for n in range(1, 5):
            new_valid[19 + n] = valid[18 + n]
            if valid[18 + n]:
                new["smooth"][n] = rotate_twice(old["smooth"][n - 1], 2 * (n - 1))
        new_valid[24] = valid[23]
        if valid[23]:
            new["smooth_phase"] = unfold(rotate_twice(old["smooth"][4], 8))
        new_valid[25] = valid[24]
        if valid[24]:
            new["smooth_table"] = COS_SIN[old["smooth_phase"]]

        # final derotation
        new_valid[26] = valid[25]
        if valid[25]:
            new["final_estimate"] = old["smooth_table"]
        new_valid[27] = valid[26]
        if valid[26]:
            frame, data = old["read_register"]
            new["p27"] = (frame, products(data, old["final_estimate"]))
        new_valid[28] = valid[27]
        if valid[27]:
            new["y28"] = (old["p27"][0], round_products(old["p27"][1]))
        if valid[28]:
            new["out"] = (1,) + old["y28"]
        else:
            new["out"] = (0,) + old["out"][1:]
        new["valid"] = new_valid

        if resets[k]:
            new.update(in_valid=0, valid=[0] * 30, S=(0, 0), A=0, changed=[0] * 7, phase=0,
                       table=(256, 0), smooth_phase=0, out=(0, 0, zeros))
            new["history"] = [(0, 0, h[2], h[3]) for h in new["history"]]
        old = new
        outputs.append((old["out"], old["S"], old["phase"], old["smooth_phase"]))
    return outputs


def random_scenario(seed, cycles=2500):
    rng = random.Random(seed)
    lanes = (1, 2, 4)[seed % 3]
    resets = [(0, 30)] + [(s, s + rng.randint(3, 30)) for s in rng.sample(range(300, cycles - 100), 3)]
    theta = 0.0
    clk_lines = []
    for k in range(cycles):
        rst_n = 0 if any(a <= k < b for a, b in resets) else 1
        load = (seed // 3) % 3
        if load == 0:
            valid = 1
        elif load == 1:
            valid = k & 1
        else:
            valid = int(rng.random() < 0.5) if (k // 200) % 3 else 0
        theta += rng.gauss(0, 0.01)
        clk_lines.append((rst_n, valid, int(rng.random() < 0.1), rotated_block(rng, theta, 2 * lanes)))
    ring_cycles = ring_edge_count(cycles)
    ring_lines = [(0 if j < 8 else 1, 0, 0, 0) for j in range(ring_cycles)]
    j = 20
    while j < ring_cycles - 20:
        address = rng.choice([ADDR_WINDOW, ADDR_SLICE_LEVEL] + list(range(11)))
        value = rng.randint(0, 31) if address == ADDR_WINDOW else rng.randint(0, 255)
        ring_lines[j:j + 3] = ring_packet(OP_WRITE, 0, address, value)
        if rng.random() < 0.5:
            ring_lines[j + 4:j + 7] = ring_packet(OP_WRITE, 0, ADDR_COMMIT, 1)
        j += rng.randint(10, 40)
    return lanes, clk_lines, ring_lines


@pytest.mark.parametrize("seed", range(9))
def test_fast_model_matches_register_level_form(seed):
    lanes, clk_lines, ring_lines = random_scenario(seed)
    model = CprModel(lanes=lanes)
    clk_out, _ = model.run(clk_lines, ring_lines)
    trace = model.trace
    resets = [bool(t["rst"]) for t in trace]
    configs = [RESET_REGISTERS] + [t["config"] for t in trace[:-1]]
    restarts = [bool(t["restart"]) for t in trace]
    assert sum(1 for t in trace if t["load"]) >= 3
    reference = register_level(lanes, clk_lines, resets, configs, restarts)
    checked = 0
    for k, expected in enumerate(reference):
        if clk_out[k] is None:
            continue
        out, s, phase, smooth_phase = expected
        assert clk_out[k] == out, k
        assert (trace[k]["S"], trace[k]["causal_phase"], trace[k]["smooth_phase"]) == (s, phase, smooth_phase), k
        checked += 1
    assert checked > len(clk_lines) - 40
