# ============================================================================
# idle_gates.py : slice bench runs with the idle gates counted
# ============================================================================

import argparse
import json
import os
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
monitor = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_gates.sv")
objects = os.path.join(args.out, "obj")


def fail(reason):
    print(f"IDLE GATES FAIL: {reason}")
    sys.exit(1)


# ---------------------------------------------------------------- bench files
# The top's bench names only its own files, the tile's the RTL as well.
try:
    design = json.load(open(args.design))
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    files = [name for name in design["files"] if name not in bench["files"]] + bench["files"]
    includes = ["-I" + folder for folder in design["inc"] + bench["inc"]]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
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
                            "--top-module", bench["top"], "-o", "bench"] + includes + models + files + [monitor],
                           capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired, netlist.NetlistError) as error:
    fail(f"cannot build: {error}")
open(os.path.join(args.out, "build.log"), "w").write(built.stdout + built.stderr)
if built.returncode != 0:
    print("\n".join((built.stdout + built.stderr).splitlines()[-20:]))
    fail("verilator failed")

# ---------------------------------------------------------------- runs
failed = 0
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

if failed:
    fail(f"{failed} of {len(runs)} runs failed")
print(f"IDLE GATES PASS: {len(runs)} runs")
