import argparse
import collections
import concurrent.futures
import contextlib
import glob
import io
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.60
CLK_NS = 0.935
RING_NS = 4.0
RING_FIRST_NS = 2.003
WINDOW_ADDRESS = 0x0B
COMMIT_ADDRESS = 0x0D
# The even part of the partial run starts 100 cycles after its commit, when
# the handshake and the refill of the running sum at half rate are over.
SETTLE_CYCLES = 100
# Power is read on the first 500, 1,000 and 1,500 cycles of each window, and
# the ratios are judged on the longest. Icarus traces the full netlist at
# about three cycles a second at full load, so the whole workload window
# (11,920 cycles) takes over an hour.
CUTS = (500, 1000, 1500)
# cases that the script writes itself, for partial load at another WINDOW
CASE_SEED = 2
CASE_CYCLES = SETTLE_CYCLES + max(CUTS) + 200
TEST_BENCH = ["tb/cpr_tb.sv"]


class CheckError(Exception):
    pass


def verdict(word, text):
    print(f"POWER {word}: {text}")
    sys.exit(0 if word in ("PASS", "RANKED") else 1)


def run(command, log, timeout, env=None, cwd=ROOT):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                  env=env, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")


def figures(log):
    values = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"FIGURE (\w+) ([-0-9.]+)$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def design_sources():
    design = json.loads((ROOT / "design.json").read_text())
    return [str(ROOT / name) for name in design["files"]] + sorted(glob.glob(str(ROOT / "tb/models/*.sv")))


def build_rtl(out, jobs):
    build = out / "rtl"
    code = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs),
                "--top-module", "cpr_tb", "-Mdir", str(build), "-o", "bench",
                *[str(ROOT / name) for name in TEST_BENCH], *design_sources()],
               out / "rtl_build.log", 900)
    if code != 0:
        raise CheckError(f"the RTL bench did not build, see {out / 'rtl_build.log'}")
    return build / "bench"


def rtl_window(bench, test, name, log, cwd=ROOT):
    run([str(bench), f"+test={test}", f"+period_ns={CLK_NS}"], log, 300, cwd=cwd)
    values = figures(log)
    if "BENCH PASS" not in log.read_text() or f"{name}_start_ns" not in values:
        raise CheckError(f"the RTL run {test} gave no {name} window, see {log}")
    return values[f"{name}_start_ns"], values[f"{name}_end_ns"]


def commits(case, root=ROOT):
    found = []
    beats = []
    window = 16
    for index, line in enumerate((root / f"tests/cases/{case}.ring.hex").read_text().split()):
        word = int(line, 16)
        if not word >> 22 & 1:
            break
        if word >> 20 & 1:
            beats.append((index, word >> 19 & 1, word >> 11 & 0xFF))
    for position, (index, sop, data) in enumerate(beats):
        if sop and data >> 6 == 1 and position + 2 < len(beats):
            address, (moment, _, value) = beats[position + 1][2], beats[position + 2]
            if address == WINDOW_ADDRESS:
                window = value
            if address == COMMIT_ADDRESS and value & 1:
                found.append((RING_FIRST_NS + RING_NS * moment, window))
    return found


# The partial run commits an odd WINDOW ahead of its traffic and an even one
# in the middle of it. Its window is split at the second commit.
def split_partial(window):
    start, end = window
    before = [value for moment, value in commits("partial") if moment <= start]
    inside = [(moment, value) for moment, value in commits("partial") if start < moment < end]
    if not before or len(inside) != 1:
        raise CheckError(f"the partial run commits {len(inside)} times inside its window, not once")
    moment, after = inside[0]
    first = ((start, moment), min(max(before[-1], 1), 16))
    second = ((moment + SETTLE_CYCLES * CLK_NS, end), min(max(after, 1), 16))
    if first[1] % 2 == second[1] % 2:
        raise CheckError(f"the partial run commits WINDOW {first[1]} and then {second[1]}, not one odd and one even")
    return (first, second) if first[1] % 2 else (second, first)


# Partial load at one WINDOW, committed ahead of the traffic. The case root
# holds tests/cases/partial.*.hex, since the bench reads its cases from there.
def window_case(root, value):
    sys.path.append(str(ROOT / "tests"))
    import gen_cases

    case = gen_cases.Case("partial", CASE_SEED)
    case.start()
    case.configure({gen_cases.WINDOW: value})
    case.traffic("partial")
    case.run(CASE_CYCLES)
    (root / "tests/cases").mkdir(parents=True, exist_ok=True)
    with contextlib.redirect_stdout(io.StringIO()):
        gen_cases.write_case(case, root / "tests/cases")


def power_of(report):
    groups = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Total", "Macro", "Pad"):
            groups[fields[0]] = float(fields[4])
    if len(groups) != 3:
        raise CheckError(f"no power groups in {report}")
    return groups["Total"] - groups["Macro"] - groups["Pad"]


def unannotated(report):
    text = Path(report).read_text()
    count = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if count is None or not re.search(r"^vcd\s+\d+", text, re.M):
        raise CheckError(f"no activity annotation counts in {report}")
    return int(count.group(1))


# The trace is cut at each length in turn, so that one run gives every cut.
def cut_trace(trace, cut_ps, target):
    with open(trace, "rb") as source, open(target, "wb") as output:
        for line in source:
            if line[:1] == b"#" and int(line[1:]) > cut_ps:
                break
            output.write(line)
        output.write(b"#%d\n" % cut_ps)


def measure(name, test, window, paths, cwd=ROOT):
    out = paths["out"] / name
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    log = out / "sim.log"
    trace = out / "window.vcd"
    code = run(["vvp", "-n", str(paths["sim"]), f"+test={test}", f"+period_ns={CLK_NS}",
                f"+dump_file={trace}", f"+dump_from_ns={window[0]:.3f}", f"+dump_to_ns={window[1]:.3f}"],
               log, 3 * 3600, cwd=cwd)
    text = log.read_text()
    if code != 0 or "WINDOW " not in text or "BENCH FAIL" in text or "mismatch" in text:
        raise CheckError(f"the netlist run {test} failed before the end of its window, see {log}")
    simulated = time.time() - start
    with open(trace, "ab") as output:
        output.write(b"#%d\n" % round(1000 * window[1]))

    cycles = round((window[1] - window[0]) / CLK_NS)
    lengths = [cut for cut in paths["cuts"] if cut < cycles] + [cycles]
    traces = []
    for length in lengths[:-1]:
        traces.append(out / f"window_{length}.vcd")
        cut_trace(trace, round(1000 * (window[0] + length * CLK_NS)), traces[-1])
    traces.append(trace)

    env = dict(os.environ, CHECK_STEP="power", CHECK_ODB=str(paths["odb"]), CHECK_OUT=str(out),
               CHECK_SDC=str(ROOT / "constraints/cpr_func.sdc"), CHECK_SPEF=paths["spef"],
               CHECK_VCD=" ".join(str(path) for path in traces))
    log = out / "power.log"
    code = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/power_ratio.tcl")],
               log, 3600, env)
    if code != 0 or "POWER REPORT WRITTEN" not in log.read_text():
        raise CheckError(f"report_power failed for {name}, see {log}")
    power = {}
    for index, length in enumerate(lengths):
        missing = unannotated(out / f"annotation_{index}.rpt")
        if missing:
            raise CheckError(f"{missing} pins in {name} have no activity from the run, see {out}/annotation_{index}.rpt")
        power[length] = power_of(out / f"power_{index}.rpt")
    for path in traces:
        path.unlink()
    split = read_split(out / "cells.tsv", power[lengths[-1]])
    return {"power": power, "window": window, "seconds": (simulated, time.time() - start - simulated), "split": split}


# standard-cell power of the judged window by group and by unit, leakage apart
def read_split(path, total):
    split = {"group": collections.Counter(), "unit": collections.Counter(), "macro": 0.0}
    if not path.is_file():
        raise CheckError(f"no power split in {path}")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        try:
            unit, group = fields[0], fields[1]
            internal, switching, leakage = (float(value) for value in fields[2:])
        except (IndexError, ValueError):
            raise CheckError(f"unreadable line in {path}: {line}")
        if group not in ("macro", *(name for name, _ in GROUPS)):
            raise CheckError(f"unknown group in {path}: {line}")
        if group == "macro":
            split["macro"] += internal + switching + leakage
            continue
        split["group"][group] += internal + switching
        split["group"]["leakage"] += leakage
        split["unit"][unit] += internal + switching + leakage
    if abs(sum(split["group"].values()) - total) > 1e-3 * total:
        raise CheckError(f"the cells in {path} add up to {1000 * sum(split['group'].values()):.3f} mW, "
                         f"not the report's {1000 * total:.3f} mW")
    return split


GROUPS = (("tree_above", "clock tree above the gates"), ("gates", "clock gates"),
          ("tree_below", "clock tree below the gates"), ("flops", "flip-flops"),
          ("combinational", "combinational logic"), ("physical", "taps and fill"), ("leakage", "leakage, every cell"))


def split_lines(results, loads, names):
    heads = [loads[name]["head"] for name in names]
    lines = [f"{'group':30}" + "".join(f"{head:>10}" for head in heads)]
    for group, label in GROUPS:
        lines.append(f"{label:30}" + "".join(f"{1000 * results[name]['split']['group'][group]:10.3f}" for name in names))
    lines.append(f"{'standard cells':30}" + "".join(f"{1000 * sum(results[name]['split']['group'].values()):10.3f}"
                                                     for name in names))
    lines.append(f"{'macros (not in the ratios)':30}" + "".join(f"{1000 * results[name]['split']['macro']:10.3f}"
                                                               for name in names))
    lines.append("")
    lines.append(f"{'unit':30}" + "".join(f"{head:>10}" for head in heads))
    full = results["full"]["split"]["unit"]
    units = set().union(*(results[name]["split"]["unit"] for name in names))
    for unit in sorted(units, key=lambda unit: (-full[unit], unit)):
        lines.append(f"{unit:30}" + "".join(f"{1000 * results[name]['split']['unit'][unit]:10.3f}" for name in names))
    return lines


# one file beside each load's reports, and all loads side by side
def write_splits(results, loads, out):
    for name, load in loads.items():
        start, end = results[name]["window"]
        title = f"{load['label']}, standard-cell power in mW at TT, traced {start:.1f} to {end:.1f} ns"
        (out / name / "split.txt").write_text("\n".join([title, *split_lines(results, loads, [name])]) + "\n")
    title = "standard-cell power of each judged window in mW at TT"
    (out / "split.txt").write_text("\n".join([title, *split_lines(results, loads, list(loads))]) + "\n")


# registers of each always_ff block, keyed by the clock that loads them
def rtl_banks():
    modules = {}
    for source in json.loads((ROOT / "design.json").read_text())["files"]:
        text = re.sub(r"//.*", "", (ROOT / source).read_text())
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        children = {instance: module for module, instance in
                    re.findall(r"^\s*(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(",
                               text, re.M)
                    if module not in ("module", "function", "if", "for", "assign", "always_ff")}
        banks = collections.defaultdict(set)
        lines = text.splitlines()
        for number, line in enumerate(lines):
            match = re.match(r"\s*always_ff\s*@\(posedge\s+(\w+)\)", line)
            if not match:
                continue
            depth = 0
            for body in lines[number:]:
                depth += len(re.findall(r"\bbegin\b", body)) - len(re.findall(r"\bend\b", body))
                target = re.match(r"\s*(\w+)(?:\s*\[[^\]]*\])*\s*<=", body)
                if target:
                    banks[match.group(1)].add(target.group(1))
                if depth <= 0:
                    break
        modules[name] = (children, banks)
    return modules


def toggle_counts(coverage):
    counts = collections.defaultdict(lambda: [0, 0])
    for line in Path(coverage).read_text(errors="replace").splitlines():
        match = re.match(r"C '(.*)' (\d+)$", line)
        if not match:
            continue
        keys = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:] if "\x02" in item)
        if keys.get("page", "").startswith("v_toggle") and "h" in keys and "o" in keys:
            signal, direction = keys["o"].rsplit(":", 1)
            counts[(keys["h"], signal)][0 if direction == "0->1" else 1] += int(match.group(2))
    if not counts:
        raise CheckError(f"no toggle counts in {coverage}")
    return counts


def bank_toggles(counts, modules, top):
    signals = collections.defaultdict(dict)
    for (scope, signal), pair in counts.items():
        signals[scope][signal] = pair
    banks = {}
    for scope in signals:
        if not scope.startswith(top):
            continue
        module = "cpr"
        for part in scope[len(top):].split(".")[1:]:
            children = modules[module][0]
            base = re.sub(r"\[\d+\]$", "", part)
            if base in children:
                module = children[base]
        if module not in modules:
            continue
        bits = collections.defaultdict(list)
        for signal, pair in signals[scope].items():
            bits[re.sub(r"(\[\d+\])+$", "", signal)].append(pair)
        for clock, targets in modules[module][1].items():
            for name in bits:
                if name != clock and not name.endswith("." + clock):
                    continue
                prefix = name[:-len(clock)]
                flops = toggles = 0
                for target in targets:
                    for level in range(prefix.count(".") + 1):
                        qualified = ".".join(prefix.split(".")[:prefix.count(".") - level] + [target])
                        if qualified in bits:
                            flops += len(bits[qualified])
                            toggles += sum(sum(pair) for pair in bits[qualified])
                            break
                if flops:
                    bank = f"{scope[len(top) + 1:]}.{name}".lstrip(".")
                    banks[bank] = (flops, bits[name][0][0], toggles)
    return banks


def rank_windows(out, jobs):
    bench = build_rtl(out, jobs)

    # Every module is inlined, because Verilator otherwise counts the
    # instances of one module on one set of counters.
    code = run(["verilator", "--binary", "--timing", "--coverage-toggle", "--flatten", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-ZERODLY", "-j", str(jobs), "--top-module", "power_window", "-Mdir", str(out / "toggle"),
                "-o", "bench", *[str(ROOT / name) for name in TEST_BENCH], str(ROOT / "tests/power_window.sv"),
                *design_sources()], out / "toggle_build.log", 900)
    if code != 0:
        raise CheckError(f"the RTL toggle bench did not build, see {out / 'toggle_build.log'}")
    modules = rtl_banks()
    table = {}
    for value in range(1, 17):
        root = out / f"window_{value:02d}"
        window_case(root, value)
        start, end = rtl_window(bench, "partial", "partial_load", root / "rtl_partial.log", root)
        window = (start + SETTLE_CYCLES * CLK_NS, min(end, start + (SETTLE_CYCLES + max(CUTS)) * CLK_NS))
        coverage = root / "toggles.dat"
        log = root / "toggles.log"
        run([str(out / "toggle" / "bench"), "+test=partial", f"+period_ns={CLK_NS}", f"+dump_file={coverage}",
             f"+verilator+coverage+file+{coverage}", f"+dump_from_ns={window[0]:.3f}",
             f"+dump_to_ns={window[1]:.3f}"], log, 300, cwd=root)
        if "WINDOW " not in log.read_text() or not coverage.is_file():
            raise CheckError(f"the RTL toggle run at WINDOW {value} failed, see {log}")
        counts = toggle_counts(coverage)
        banks = bank_toggles(counts, modules, "power_window.bench.dut")
        if not banks:
            raise CheckError(f"no register banks found in {coverage}")
        cycles = round((window[1] - window[0]) / CLK_NS)
        table[value] = (cycles, banks, sum(sum(pair) for pair in counts.values()))
    return table


def print_ranking(table, out):
    lines = []
    totals = {}
    for value, (cycles, banks, signals) in table.items():
        loads = sum(flops * pulses for flops, pulses, _ in banks.values())
        toggles = sum(toggles for _, _, toggles in banks.values())
        totals[value] = (toggles / cycles, loads / cycles, signals / cycles)
    print("WINDOW ranking at partial load, RTL toggles a cycle over the same window")
    print(f"{'rank':>4} {'WINDOW':>6} {'register bits':>14} {'flops clocked':>14} {'all signals':>12}")
    for rank, value in enumerate(sorted(totals, key=lambda value: -totals[value][0]), 1):
        print(f"{rank:4d} {value:6d} {totals[value][0]:14.1f} {totals[value][1]:14.1f} {totals[value][2]:12.1f}")
    worst = max(totals, key=lambda value: totals[value][0])
    print(f"register banks at WINDOW {worst} against WINDOW 16, a cycle")
    print(f"{'bank':58} {'flops':>5} {'loads':>6} {'ref':>6} {'toggles':>8} {'ref':>8}")
    cycles, banks, _ = table[worst]
    reference_cycles, reference, _ = table[16]
    for bank in sorted(banks, key=lambda bank: -(banks[bank][2] / cycles - reference.get(bank, (0, 0, 0))[2] / reference_cycles)):
        flops, pulses, toggles = banks[bank]
        _, reference_pulses, reference_toggles = reference.get(bank, (flops, 0, 0))
        lines.append(f"{bank:58} {flops:5d} {pulses / cycles:6.3f} {reference_pulses / reference_cycles:6.3f} "
                     f"{toggles / cycles:8.2f} {reference_toggles / reference_cycles:8.2f}")
    print("\n".join(lines[:25]))
    (out / "banks.txt").write_text("\n".join(lines) + "\n")
    return worst, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--spef", default="")
    parser.add_argument("--case", default="")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cuts", default=",".join(str(cut) for cut in CUTS),
                        help="window lengths in cycles, the last is judged")
    parser.add_argument("--window", type=int, nargs="+", default=list(range(1, 17)),
                        help="WINDOW values measured and judged at partial load on own cases, 1 to 16 unless given")
    parser.add_argument("--rank", action="store_true",
                        help="rank WINDOW 1 to 16 at partial load by RTL toggles, no netlist")
    args = parser.parse_args()
    began = time.time()
    out = (ROOT / args.out).resolve()

    try:
        if not re.fullmatch(r"\d+(,\d+)*", args.cuts):
            raise CheckError(f"--cuts {args.cuts} is not a list of cycle counts")
        cuts = sorted(int(cut) for cut in args.cuts.split(","))
        values = sorted(set(args.window))
        for value in values:
            if not 1 <= value <= 16:
                raise CheckError(f"WINDOW {value} is outside 1 to 16")
        tools = ("verilator",) if args.rank else ("openroad", "iverilog", "vvp", "verilator")
        for tool in tools:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        if args.rank:
            worst, _ = print_ranking(rank_windows(out, args.jobs), out)
            verdict("RANKED", f"WINDOW {worst} toggles most at partial load, banks in {out / 'banks.txt'}")

        if not args.odb:
            raise CheckError("give --odb")
        odb = (ROOT / args.odb).resolve()
        if not odb.is_file():
            raise CheckError(f"no database {args.odb}")
        spef = str((ROOT / args.spef).resolve()) if args.spef else ""
        if spef and not Path(spef).is_file():
            raise CheckError(f"no parasitics {args.spef}")
        case = str((ROOT / args.case).resolve()) if args.case else ""
        if case and not Path(case).is_file():
            raise CheckError(f"no case {args.case}")
        cells = sorted(glob.glob(os.environ.get("FLOW_HOME", "") + "/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v"))
        if not cells:
            raise CheckError("no ASAP7 cell models under $FLOW_HOME/platforms/asap7/verilog/stdcell")

        # windows from the RTL runs
        bench = build_rtl(out, args.jobs)
        windows = {test: rtl_window(bench, test, name, out / f"rtl_{test}.log")
                   for test, name in (("workload", "full_load"), ("partial", "partial_load"), ("idle", "idle"))}
        (odd, odd_value), (even, even_value) = split_partial(windows["partial"])

        # own partial-load case for each WINDOW
        # Every case has the same seed and traffic, so the WINDOW values
        # differ only in the value committed ahead of the traffic.
        own = {}
        for value in values:
            root = out / f"window_{value:02d}"
            window_case(root, value)
            start, end = rtl_window(bench, "partial", "partial_load", root / "rtl_partial.log", root)
            committed = commits("partial", root)
            before = [window for moment, window in committed if moment <= start]
            if not before or min(max(before[-1], 1), 16) != value or any(start < moment < end for moment, _ in committed):
                raise CheckError(f"the case in {root} does not hold WINDOW {value} through its window")
            own[value] = (root, (start + SETTLE_CYCLES * CLK_NS, end))

        # netlist, with the case applied to the database
        env = dict(os.environ, CHECK_STEP="netlist", CHECK_ODB=str(odb), CHECK_OUT=str(out), CHECK_CASE=case)
        code = run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/power_ratio.tcl")],
                   out / "netlist.log", 900, env)
        if code != 0 or "POWER NETLIST WRITTEN" not in (out / "netlist.log").read_text():
            raise CheckError(f"the netlist was not written, see {out / 'netlist.log'}")
        if case:
            odb = out / "case.odb"

        # Only the RVT cells have Verilog models in the kit. An LVT or SLVT
        # cell has the function of the RVT cell of the same name.
        netlist = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", (out / "netlist.v").read_text())
        (out / "netlist_rvt.v").write_text(netlist)
        code = run(["iverilog", "-g2012", "-s", "power_window", "-o", str(out / "sim.vvp"),
                    *[str(ROOT / name) for name in TEST_BENCH], str(ROOT / "tests/power_window.sv"),
                    str(out / "netlist_rvt.v"), str(ROOT / "tb/models/fakeregfile_32x46.sv"), *cells],
                   out / "sim_build.log", 900)
        if code != 0:
            raise CheckError(f"the netlist bench did not build, see {out / 'sim_build.log'}")

        # loads in the order of the tables
        loads = {"full": {"label": "full load (workload)", "head": "full", "test": "workload",
                          "window": windows["workload"], "cwd": ROOT, "limit": None},
                 "idle": {"label": "idle", "head": "idle", "test": "idle",
                          "window": windows["idle"], "cwd": ROOT, "limit": IDLE_LIMIT}}
        for value, (root, window) in own.items():
            loads[f"partial_{value:02d}"] = {"label": f"partial load, WINDOW {value}", "head": f"W{value}",
                                             "test": "partial", "window": window, "cwd": root, "limit": PARTIAL_LIMIT}
        loads["partial"] = {"label": f"testbench partial run, WINDOW {even_value}", "head": f"bench W{even_value}",
                            "test": "partial", "window": even, "cwd": ROOT, "limit": PARTIAL_LIMIT}
        loads["partial_odd"] = {"label": f"testbench partial run, WINDOW {odd_value}", "head": f"bench W{odd_value}",
                                "test": "partial", "window": odd, "cwd": ROOT, "limit": PARTIAL_LIMIT}
        for load in loads.values():
            start, end = load["window"]
            load["traced"] = (start, min(end, start + cuts[-1] * CLK_NS))

        # one netlist run and one power session for each load, longest first
        # A load that fails cancels the ones not yet started, and every load
        # must come back with its figures before anything is judged.
        order = ["full", "partial", *(f"partial_{value:02d}" for value in own), "partial_odd", "idle"]
        paths = {"out": out, "sim": out / "sim.vvp", "odb": odb, "spef": spef, "cuts": cuts}
        results = {}
        failures = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(measure, name, loads[name]["test"], loads[name]["traced"], paths,
                                   loads[name]["cwd"]): name for name in order}
            for future in concurrent.futures.as_completed(futures):
                if future.cancelled():
                    continue
                try:
                    results[futures[future]] = future.result()
                except Exception as error:
                    failures.append(f"{loads[futures[future]]['label']}: {error}")
                    for other in futures:
                        other.cancel()
        if failures:
            raise CheckError("; ".join(failures))
        missing = [loads[name]["label"] for name in loads if name not in results]
        if missing:
            raise CheckError(f"no figures for {', '.join(missing)}")
        write_splits(results, loads, out)
    except CheckError as error:
        verdict("ERROR", str(error))

    full = results["full"]["power"]
    if min(full.values()) <= 0:
        verdict("ERROR", "full-load power is not positive")
    for name, load in loads.items():
        if min(results[name]["power"].values()) <= 0:
            verdict("ERROR", f"the power of {load['label']} is not positive")
    print(f"parasitics: {'extracted, ' + args.spef if spef else 'estimated from placement'}; "
          f"corner TT, 0.7 V, 25 C; clocks propagated")
    print(f"{'window':34} {'bench ns':>17} {'traced ns':>17} {'cycles':>6} {'std-cell mW':>12} {'of full':>8} "
          f"{'sim s':>6} {'sta s':>6}")
    for name, load in loads.items():
        result = results[name]
        for length, power in result["power"].items():
            # a window shorter than a cut is compared with the longest full-load cut
            reference = full.get(length, full[max(full)])
            print(f"{load['label']:34} {load['window'][0]:8.1f} {load['window'][1]:8.1f} "
                  f"{result['window'][0]:8.1f} {result['window'][0] + length * CLK_NS:8.1f} {length:6d} "
                  f"{1000 * power:12.3f} {100 * power / reference:7.1f}% "
                  f"{result['seconds'][0]:6.0f} {result['seconds'][1]:6.0f}")
        load["cycles"] = max(result["power"])
        load["power"] = result["power"][load["cycles"]]
        load["share"] = load["power"] / full.get(load["cycles"], full[max(full)])

    # judged figures of every load
    lines = [f"{'load':34} {'traced ns':>17} {'cycles':>6} {'std-cell mW':>12} {'of full':>8} {'limit':>6}  result"]
    for name, load in loads.items():
        start = results[name]["window"][0]
        limit = f"{100 * load['limit']:5.0f}%" if load["limit"] else ""
        result = "" if load["limit"] is None else "over" if load["share"] > load["limit"] else "met"
        lines.append(f"{load['label']:34} {start:8.1f} {start + load['cycles'] * CLK_NS:8.1f} {load['cycles']:6d} "
                     f"{1000 * load['power']:12.3f} {100 * load['share']:7.2f}% {limit:>6}  {result}".rstrip())
    parasitics = f"extracted ({args.spef})" if spef else "estimated from placement"
    summary = [f"standard-cell power of {args.odb}{' with ' + args.case if case else ''}, TT, 0.7 V, 25 C, "
               f"parasitics {parasitics}, clocks propagated", *lines]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(lines))
    print(f"splits by group and unit: {out / 'split.txt'} and split.txt in each load's folder")
    print(f"largest tool process: {resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 2 ** 20:.2f} GB")

    idle = loads["idle"]["share"]
    sweep = {value: loads[f"partial_{value:02d}"]["share"] for value in own}
    over = [str(value) for value, share in sweep.items() if share > PARTIAL_LIMIT]
    over += [f"{value} in the testbench run" for name, value in (("partial", even_value), ("partial_odd", odd_value))
             if loads[name]["share"] > PARTIAL_LIMIT]
    span = "WINDOW 1 to 16" if list(own) == list(range(1, 17)) else "WINDOW " + ", ".join(str(value) for value in own)
    word = "PASS" if idle <= IDLE_LIMIT and not over else "FAIL"
    verdict(word, f"full load {1000 * loads['full']['power']:.3f} mW, idle {100 * idle:.2f}% "
                  f"(at most {100 * IDLE_LIMIT:.0f}%), partial {100 * min(sweep.values()):.2f}% to "
                  f"{100 * max(sweep.values()):.2f}% at {span}, {100 * loads['partial']['share']:.2f}% and "
                  f"{100 * loads['partial_odd']['share']:.2f}% in the testbench run at WINDOW {even_value} and "
                  f"{odd_value} (at most {100 * PARTIAL_LIMIT:.0f}%, "
                  f"{'over at WINDOW ' + ', '.join(over) if over else 'none over'}), "
                  f"{'extracted' if spef else 'estimated'} parasitics, {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
