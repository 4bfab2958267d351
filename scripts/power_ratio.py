import argparse
import concurrent.futures
import glob
import json
import os
import re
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
# Each window is cut to its first 1,500 cycles. Icarus traces the full
# netlist at about three cycles a second at full load, so the whole workload
# window (11,900 cycles) would take over an hour.
WINDOW_CYCLES = 1500


class CheckError(Exception):
    pass


def verdict(word, text):
    print(f"POWER {word}: {text}")
    sys.exit(0 if word == "PASS" else 1)


def run(command, log, timeout, env=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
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


def rtl_windows(out, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(ROOT / name) for name in design["files"]] + sorted(glob.glob(str(ROOT / "tb/models/*.sv")))
    build = out / "rtl"
    code = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs),
                "--top-module", "cpr_tb", "-Mdir", str(build), "-o", "bench", str(ROOT / "tb/cpr_tb.sv"), *sources],
               out / "rtl_build.log", 900)
    if code != 0:
        raise CheckError(f"the RTL bench did not build, see {out / 'rtl_build.log'}")
    windows = {}
    for test, name in (("workload", "full_load"), ("partial", "partial_load"), ("idle", "idle")):
        log = out / f"rtl_{test}.log"
        run([str(build / "bench"), f"+test={test}", f"+period_ns={CLK_NS}"], log, 300)
        values = figures(log)
        if "BENCH PASS" not in log.read_text() or f"{name}_start_ns" not in values:
            raise CheckError(f"the RTL run {test} gave no {name} window, see {log}")
        windows[test] = (values[f"{name}_start_ns"], values[f"{name}_end_ns"])
    return windows


def commits(case):
    found = []
    beats = []
    window = 16
    for index, line in enumerate((ROOT / f"tests/cases/{case}.ring.hex").read_text().split()):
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


def power_of(report):
    total = macro = pad = None
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Total", "Macro", "Pad"):
            value = float(fields[4])
            if fields[0] == "Total":
                total = value
            elif fields[0] == "Macro":
                macro = value
            else:
                pad = value
    if total is None or macro is None or pad is None:
        raise CheckError(f"no power groups in {report}")
    return total - macro - pad


def annotated_share(report):
    text = Path(report).read_text()
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    counts = [int(value) for value in re.findall(r"^\w+\s+(\d+)\s*$", text, re.M)]
    if unannotated is None or not counts:
        raise CheckError(f"no activity annotation counts in {report}")
    total = sum(counts)
    return 1.0 - int(unannotated.group(1)) / total


def measure(name, test, window, paths):
    out = paths["out"] / name
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    log = out / "sim.log"
    code = run(["vvp", "-n", str(paths["sim"]), f"+test={test}", f"+period_ns={CLK_NS}",
                f"+dump_file={out / 'window.vcd'}", f"+dump_from_ns={window[0]:.3f}", f"+dump_to_ns={window[1]:.3f}"],
               log, 3600)
    text = log.read_text()
    if code != 0 or "WINDOW " not in text or "BENCH FAIL" in text or "mismatch" in text:
        raise CheckError(f"the netlist run {test} failed before the end of its window, see {log}")
    simulated = time.time() - start

    env = dict(os.environ, CHECK_STEP="power", CHECK_ODB=str(paths["odb"]), CHECK_OUT=str(out),
               CHECK_SDC=str(ROOT / "constraints/cpr_func.sdc"), CHECK_SPEF=paths["spef"],
               CHECK_VCD=str(out / "window.vcd"))
    log = out / "power.log"
    code = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/power_ratio.tcl")],
               log, 1800, env)
    if code != 0 or "POWER REPORT WRITTEN" not in log.read_text():
        raise CheckError(f"report_power failed for {name}, see {log}")
    share = annotated_share(out / "annotation.rpt")
    if share < 0.95:
        raise CheckError(f"only {100 * share:.1f}% of pins in {name} have activity from the run")
    (out / "window.vcd").unlink()
    return {"power": power_of(out / "power.rpt"), "annotated": share, "window": window,
            "seconds": (simulated, time.time() - start - simulated)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--case", default="")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    began = time.time()
    out = (ROOT / args.out).resolve()

    try:
        for tool in ("openroad", "iverilog", "vvp", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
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
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)

        # windows from the RTL runs
        windows = rtl_windows(out, args.jobs)
        (odd, odd_value), (even, even_value) = split_partial(windows["partial"])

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
                    str(ROOT / "tb/cpr_tb.sv"), str(ROOT / "tests/power_window.sv"), str(out / "netlist_rvt.v"),
                    str(ROOT / "tb/models/fakeregfile_32x46.sv"), *cells], out / "sim_build.log", 900)
        if code != 0:
            raise CheckError(f"the netlist bench did not build, see {out / 'sim_build.log'}")

        # one run for each window, longest first
        paths = {"out": out, "sim": out / "sim.vvp", "odb": odb, "spef": spef}
        plan = [("full", "workload", windows["workload"]), ("partial", "partial", even),
                ("partial_odd", "partial", odd), ("idle", "idle", windows["idle"])]
        plan = [(name, test, (start, min(end, start + WINDOW_CYCLES * CLK_NS))) for name, test, (start, end) in plan]
        bench = {"full": windows["workload"], "partial": even, "partial_odd": odd, "idle": windows["idle"]}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {name: pool.submit(measure, name, test, window, paths) for name, test, window in plan}
            results = {name: future.result() for name, future in futures.items()}
    except CheckError as error:
        verdict("ERROR", str(error))

    full = results["full"]["power"]
    if full <= 0:
        verdict("ERROR", "full-load power is not positive")
    labels = {"full": "full load (workload)", "partial": f"partial load, WINDOW {even_value}",
              "partial_odd": f"partial load, WINDOW {odd_value}", "idle": "idle"}
    print(f"parasitics: {'extracted, ' + args.spef if spef else 'estimated from placement'}; corner TT, 0.7 V, 25 C")
    print(f"{'window':26} {'bench ns':>17} {'traced ns':>17} {'std-cell mW':>12} {'of full':>8} {'sim s':>6} {'sta s':>6}")
    for name in ("full", "partial", "partial_odd", "idle"):
        result = results[name]
        print(f"{labels[name]:26} {bench[name][0]:8.1f} {bench[name][1]:8.1f} {result['window'][0]:8.1f} "
              f"{result['window'][1]:8.1f} {1000 * result['power']:12.3f} {100 * result['power'] / full:7.1f}% "
              f"{result['seconds'][0]:6.0f} {result['seconds'][1]:6.0f}")

    idle = results["idle"]["power"] / full
    partial = results["partial"]["power"] / full
    odd_partial = results["partial_odd"]["power"] / full
    word = "PASS" if idle <= IDLE_LIMIT and partial <= PARTIAL_LIMIT else "FAIL"
    verdict(word, f"idle {100 * idle:.1f}% of full load (at most {100 * IDLE_LIMIT:.0f}%), partial {100 * partial:.1f}% "
                  f"(at most {100 * PARTIAL_LIMIT:.0f}%), odd-WINDOW partial {100 * odd_partial:.1f}% (reported), "
                  f"{'extracted' if spef else 'estimated'} parasitics, {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
