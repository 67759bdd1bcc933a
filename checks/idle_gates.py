# ============================================================================
# idle_gates.py : slice bench runs with the tiles' clock gates counted
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--replace", nargs="*", default=[], help="FILE=COPY, a bench file read from a copy")
parser.add_argument("--runs", nargs="*", default=[], help="only the runs whose plusargs hold one of these")
parser.add_argument("--plusargs", nargs="*", default=[])
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
monitors = [os.path.join(os.path.dirname(os.path.abspath(__file__)), name)
            for name in ("idle_gates.sv", "clock_gates.sv")]
objects = os.path.join(args.out, "obj")


def fail(reason):
    print(f"IDLE GATES FAIL: {reason}")
    sys.exit(1)


# ---------------------------------------------------------------- write and copy gates
# Each tile's monitor prints one line of figures and the first fault of each
# kind, and the rules below are applied to those figures.
FIGURE = re.compile(r"(\w+)=(-?\d+)")
FIGURES = ("rows write_gates copy_gates judged words writes through late write_edges gate_low gate_high silent_gates pushes_max "
           "epochs epochs_short write_extra write_double write_missing copies copy_edges copy_extra copy_missing "
           "results rows_pending rows_dropped rows_short rows_over").split()


def tile_number(path):
    found = re.search(r"g_tile\[(\d+)\]", path)
    return int(found.group(1)) if found else path


def order(item):
    return (0, item[0], "") if isinstance(item[0], int) else (1, 0, item[0])


def judge_tiles(output):
    tiles = {}
    faults = {}
    for line in output.splitlines():
        if line.startswith("CLOCK GATES TILE "):
            path = line.split()[3]
            tiles[tile_number(path)] = {key: int(value) for key, value in FIGURE.findall(line)}
        elif line.startswith("CLOCK GATES FAULT "):
            path, text = line[len("CLOCK GATES FAULT "):].split(": ", 1)
            faults.setdefault(tile_number(path), []).append(text)
    problems = []
    if len(tiles) != TILES:
        problems.append(f"figures of {len(tiles)} tiles, expected {TILES}")
    for tile, got in sorted(tiles.items(), key=order):
        first = "; ".join(faults.get(tile, [])[:2])
        where = f"tile {tile}"
        missing = [key for key in FIGURES if key not in got]
        if missing:
            problems.append(f"{where}: figures missing from the monitor's line: {' '.join(missing)}")
            continue
        entries = got["write_gates"]
        if entries != WRITE_GATES or got["copy_gates"] != 1:
            problems.append(f"{where}: {entries} write gates and {got['copy_gates']} copy gates found, "
                            f"expected {WRITE_GATES} and 1")
            continue
        if got["judged"] == 0:
            problems.append(f"{where}: no cycle judged, the tile was never seen in reset")
            continue
        if got["write_extra"] or got["write_double"]:
            problems.append(f"{where}: write gate held open, {got['write_extra']} edges with no weight word in the "
                            f"port register and {got['write_double']} cycles with two gates for one word; {first}")
        stuck = got["silent_gates"] and got["pushes_max"] >= entries
        if got["write_missing"] or got["epochs_short"] or stuck:
            problems.append(f"{where}: write gate stuck closed, {got['write_missing']} weight words without an "
                            f"edge, {got['silent_gates']} gates without an edge after up to {got['pushes_max']} "
                            f"pushes between resets; {first}")
        if got["write_edges"] != got["writes"] or got["writes"] + got["through"] != got["words"]:
            problems.append(f"{where}: {got['write_edges']} write gate edges for {got['writes']} weight words to "
                            f"write, {got['through']} that left at once and {got['words']} in all")
        if got["copy_extra"] or got["rows_over"]:
            problems.append(f"{where}: copy gate held open, {got['copy_extra']} edges with no copy due, "
                            f"{got['rows_over']} times more rows than ROWS pending; {first}")
        if got["copy_missing"] or got["rows_short"]:
            problems.append(f"{where}: copy gate stuck closed, {got['copy_missing']} copies without an edge, "
                            f"{got['rows_short']} results without a copy; {first}")
        if got["copy_edges"] != got["copies"]:
            problems.append(f"{where}: {got['copy_edges']} copy gate edges for {got['copies']} copies")
        rows = got["rows"] * got["copy_edges"] - got["results"] - got["rows_dropped"]
        if rows != got["rows_pending"] or not 0 <= rows <= got["rows"]:
            problems.append(f"{where}: {got['copy_edges']} copies and {got['results']} results leave {rows} rows")
    if tiles and not any(got.get("words") for got in tiles.values()):
        problems.append("no tile received a weight word")
    if tiles and not any(got.get("copies") for got in tiles.values()):
        problems.append("no tile copied a layer")
    return tiles, problems


def print_table(name, tiles):
    print(f"{name}: {'tile':>4} {'words':>6} {'late':>4} {'through':>7} {'writes':>6} {'per gate':>9} {'pushes':>6} "
          f"{'copies':>6} {'edges':>6} {'results':>7} {'pending':>7} {'dropped':>7}")
    for tile, got in sorted(tiles.items(), key=order):
        if any(key not in got for key in FIGURES):
            continue
        print(f"{name}: {tile!s:>4} {got['words'] + got['late']:6d} {got['late']:4d} {got['through']:7d} {got['write_edges']:6d} "
              f"{got['gate_low']:4d}-{got['gate_high']:<4d} {got['pushes_max']:6d} {got['copies']:6d} "
              f"{got['copy_edges']:6d} {got['results']:7d} {got['rows_pending']:7d} {got['rows_dropped']:7d}")


# ---------------------------------------------------------------- bench files
# The top's bench names only its own files, the tile's the RTL as well.
try:
    design = json.load(open(args.design))
    package = open("rtl/whitby_pkg.sv").read()
    TILES = int(re.search(r"\bTILES\s*=\s*(\d+)", package).group(1))
    WRITE_GATES = int(re.search(r"\bWGT_DEPTH\s*=\s*(\d+)", package).group(1)) + 1
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    files = [name for name in design["files"] if name not in bench["files"]] + bench["files"]
    includes = ["-I" + folder for folder in design["inc"] + bench["inc"]]
except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
    fail(f"cannot read the bench from {args.design}: {error}")

replaced = dict(item.split("=", 1) for item in args.replace)
unknown = sorted(set(replaced) - set(files))
if unknown:
    fail("not bench files: " + " ".join(unknown))
files = [replaced.get(name, name) for name in files]

runs = [run for run in bench["plusargs"] if not args.runs or any(part in run for part in args.runs)]
if not runs:
    fail("no run selected")

# ---------------------------------------------------------------- build
# The kit's own gate model stands in for the cell, since sign-off's cell
# models are its own.
try:
    models = [name for name in netlist.kit_files() if "_SEQ_" in name]
    built = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "-Wno-UNOPTFLAT", "-j", str(args.threads), "--Mdir", objects,
                            "--top-module", bench["top"], "-o", "bench"] + includes + models + files + monitors,
                           capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired, netlist.NetlistError) as error:
    fail(f"cannot build: {error}")
open(os.path.join(args.out, "build.log"), "w").write(built.stdout + built.stderr)
if built.returncode != 0:
    print("\n".join((built.stdout + built.stderr).splitlines()[-20:]))
    fail("verilator failed")

# ---------------------------------------------------------------- runs
failed = 0
gate_failed = 0
for run in runs:
    name = run.replace("+", "").replace(" ", ",").replace("/", "_")
    log = os.path.join(args.out, f"{name}.log")
    command = [os.path.join(objects, "bench")] + shlex.split(run) + args.plusargs + ["+idle_gates",
                                                                                  f"+period_ns={period_ns}"]
    try:
        ran = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        output = ran.stdout + ran.stderr
        code = ran.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = f"cannot run: {error}"
        code = -1
    open(log, "w").write(output)
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    counted = [line for line in lines if line.startswith("INFO idle gates:")]
    passed = code == 0 and verdicts and verdicts[-1] == "BENCH PASS" and len(verdicts) == 1 and counted
    gates = [line for line in verdicts if "idle gates" in line]
    others = [line for line in verdicts if line != "BENCH PASS" and line not in gates]
    for line in counted + gates[:3] + others[:3]:
        print(f"{name}: {line}")
    if not passed:
        print(f"{name}: failed, see {log}")
        failed += 1

    tiles, problems = judge_tiles(output)
    print_table(name, tiles)
    for problem in problems:
        print(f"{name}: CLOCK GATES FAIL: {problem}")
    if problems:
        gate_failed += 1

if gate_failed:
    print(f"CLOCK GATES FAIL: {gate_failed} of {len(runs)} runs")
else:
    print(f"CLOCK GATES PASS: {len(runs)} runs")
if failed:
    fail(f"{failed} of {len(runs)} runs failed")
if gate_failed:
    sys.exit(1)
print(f"IDLE GATES PASS: {len(runs)} runs")
