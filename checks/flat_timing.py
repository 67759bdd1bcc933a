#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : runs and judges the flat slice timing sessions
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

# SS is judged for setup and hold, FF for hold.
CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}
SECTIONS = ("hop", "stall", "hold_req", "cb_full")
REFERENCE_CLOCKS = ("clk", "ring_clk")

ESTIMATE_TCL = """\
source $::env(FLOW_DIR)/common/platform.tcl
platform_read SS $::env(VTS)
read_db $::env(DATABASE)
# A net named like an instance would lose its estimated nodes in OpenSTA,
# so the estimate renames it; the extracted top keeps the names as built.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST)
platform_parasitics

# Global route on the top flow's layers, as its clock stage estimates the
# strip-long wires; a placement estimate puts them on the thin layers.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(SPEF)
"""

# The top as sign-off reads it, with the tiles by their views, which the
# SDC's mean clock arrival skips as macros.
REFERENCE_TCL = """\
source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
platform_read $corner $::env(VTS)
read_lef $::env(TILE_LEF)
read_liberty -corner $corner $::env(TILE_LIBERTY)
read_verilog $::env(TOP_NETLIST)
link_design whitby_top
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set file [open $::env(REFERENCES) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  puts $file "$clock $pin"
}
close $file
"""


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="prefix of PREFIX_CORNER.spef")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="prefix of PREFIX_CORNER.spef")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-liberty", required=True, help="prefix of PREFIX_CORNER.lib")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--vts", default="R L SL")
    parser.add_argument("--package", default="rtl/whitby_pkg.sv")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--max-unannotated", type=int, default=0)
    parser.add_argument("--estimate-top-wires", metavar="DATABASE",
                        help="development only: write the top's netlist from DATABASE and "
                             "estimate its wires from placement instead of reading extracted SPEF")
    return parser.parse_args()


def tile_count(package):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+TILES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"FLAT FAIL: no TILES in {package}")
    return int(match.group(1))


def estimate_top(arguments, folder):
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "estimate.tcl"
    script.write_text(ESTIMATE_TCL)
    netlist = folder / "whitby_top.v"
    spef = folder / "whitby_top_estimated.spef"
    environment = dict(os.environ, FLOW_DIR=arguments.flow_dir, VTS=arguments.vts,
                       DATABASE=arguments.estimate_top_wires, NETLIST=str(netlist), SPEF=str(spef))
    with open(folder / "estimate.log", "w") as log:
        status = subprocess.run(["openroad", "-threads", str(arguments.threads), "-no_splash", "-exit", str(script)],
                                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if status.returncode or not spef.exists() or not netlist.exists():
        raise SystemExit(f"FLAT FAIL: the estimate of the top's wires failed (see {folder}/estimate.log)")
    return str(netlist), str(spef)


# The references are picked on the func constraints in every mode. The timer
# passes no clock edge through a clock gate whose test enable is held at 1,
# so on the shift constraints the gated registers drop out of the mean
# arrival, while sign-off counts them and picks the same register in both
# modes.
def find_references(arguments, mode, corner, inputs, threads, folder):
    """Writes the top's reference pin of each clock to references.txt; returns a problem or None."""
    references = folder / "references.txt"
    if references.exists():
        references.unlink()
    environment = dict(os.environ, FLOW_DIR=arguments.flow_dir, CORNER=corner, VTS=arguments.vts,
                       THREADS=str(threads), TILE_LEF=inputs["tile LEF"],
                       TILE_LIBERTY=inputs[f"tile Liberty {corner}"], TOP_NETLIST=inputs["top netlist"],
                       TOP_SPEF=inputs[f"top SPEF {corner}"], SDC=inputs["SDC func"], REFERENCES=str(references))
    command = ["openroad", "-threads", str(threads), "-no_splash", "-exit", str(Path(arguments.out) / "reference.tcl")]
    with open(folder / "reference_log.txt", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"the top's reference session timed out after {arguments.timeout} s"
    if status or not references.exists():
        return f"the top's reference session exited with {status} (see {folder}/reference_log.txt)"
    found = set()
    for line in references.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            return f"unparsed line in {references}: {line}"
        found.add(words[0])
    for clock in REFERENCE_CLOCKS:
        if clock not in found:
            return f"the top picks no reference register for {clock} (see {folder}/reference_log.txt)"
    return None


def run_session(arguments, mode, corner, inputs, threads, tiles):
    folder = Path(arguments.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    results = folder / "results.txt"
    if results.exists():
        results.unlink()
    problem = find_references(arguments, mode, corner, inputs, threads, folder)
    if problem:
        return mode, corner, None, problem
    environment = dict(os.environ, FLOW_DIR=arguments.flow_dir, MODE=mode, CORNER=corner, REPORTS=str(folder),
                       VTS=arguments.vts, TILES=str(tiles), MAX_UNANNOTATED=str(arguments.max_unannotated),
                       TOP_NETLIST=inputs["top netlist"], TILE_NETLIST=inputs["tile netlist"],
                       TOP_SPEF=inputs[f"top SPEF {corner}"], TILE_SPEF=inputs[f"tile SPEF {corner}"],
                       SDC=inputs[f"SDC {mode}"], PORT_REFERENCES=str(folder / "references.txt"))
    command = ["sta", "-threads", str(threads), "-no_splash", "-exit", "checks/flat_timing.tcl"]
    with open(folder / "log.txt", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"timed out after {arguments.timeout} s"
    return mode, corner, status, None


def judge_session(arguments, mode, corner, status, problem, tiles):
    """Returns the worst paths, the named paths, the other figures and the problems of a session."""
    folder = Path(arguments.out) / f"{mode}_{corner}"
    problems = [problem] if problem else []
    results = folder / "results.txt"
    lines = results.read_text().splitlines() if results.exists() else []
    worst, paths, other = {}, {}, {}
    done = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "fail":
            problems.append(line[5:])
        elif key == "done" and len(words) == 1:
            done = True
        elif key in ("worst", "port", "internal") and len(words) == 5:
            worst[(key, words[1])] = (float(words[2]), words[3], words[4])
        elif key == "failing" and len(words) == 3:
            other[f"failing {words[1]}"] = int(words[2])
        elif key == "path" and len(words) == 7:
            paths[(words[1], int(words[2]), words[3])] = (float(words[4]), words[5], words[6])
        elif key == "annotation" and len(words) == 4:
            other["annotation"] = tuple(int(word) for word in words[1:])
        elif key in ("tiles", "cells", "clashes") and len(words) == 2:
            other[key] = int(words[1])
        elif key == "reference" and len(words) == 4 and words[1] in ("top", "flat"):
            other[f"reference {words[1]} {words[2]}"] = words[3]
        else:
            problems.append(f"unparsed line in {results}: {line}")
    if problem is None and status != 0:
        problems.append(f"sta exited with {status} (see {folder}/log.txt)")
    if not done:
        problems.append(f"session did not finish (see {folder}/log.txt)")
    for clock in REFERENCE_CLOCKS:
        if done and f"reference top {clock}" not in other:
            problems.append(f"no top reference for {clock} in {results}")

    def inside(pin, k):
        return pin.startswith(f"g_tile[{k}].u_tile/")

    def in_any_tile(pin):
        return re.match(r"g_tile\[\d+\]\.u_tile/", pin) is not None

    for check in CHECKS[corner]:
        for key in ("worst", "port", "internal"):
            if (key, check) not in worst:
                problems.append(f"no {key} {check} path reported")
        if ("worst", check) in worst and worst[("worst", check)][0] < 0:
            slack, start, end = worst[("worst", check)]
            problems.append(f"{check} slack {slack:+.2f} ps from {start} to {end}")
        failing = other.get(f"failing {check}")
        if failing is None and done:
            problems.append(f"no count of failing {check} endpoints")
        elif failing:
            problems.append(f"{failing} endpoints fail {check}")
        for section in SECTIONS:
            for k in range(tiles - 1 if section == "hop" else tiles):
                entry = paths.get((section, k, check))
                if entry is None:
                    if done:
                        problems.append(f"no {check} path for {section} {k}")
                    continue
                slack, start, end = entry
                if section == "hop":
                    placed = inside(start, k) and inside(end, k + 1)
                elif section == "stall":
                    placed = not in_any_tile(start) and inside(end, k)
                else:
                    placed = inside(start, k) and not in_any_tile(end)
                if not placed:
                    problems.append(f"{section} {k} {check} path runs from {start} to {end}")
                if slack < 0:
                    problems.append(f"{section} {k} {check} slack {slack:+.2f} ps")
    return worst, paths, other, [f"{mode} {corner} {text}" for text in problems]


def lowest(paths, section, check, tiles):
    found = [(paths[(section, k, check)][0], k) for k in range(tiles) if (section, k, check) in paths]
    return min(found) if found else None


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    tiles = tile_count(arguments.package)
    estimated = arguments.estimate_top_wires is not None

    # ---------------------------------------------------------------- inputs
    sdc = {mode: f"constraints/whitby_top_{mode}.sdc" for mode in arguments.modes}
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        sdc[mode] = path
    inputs = {"top netlist": arguments.top_netlist, "tile netlist": arguments.tile_netlist,
              "tile LEF": arguments.tile_lef}
    for corner in arguments.corners:
        inputs[f"top SPEF {corner}"] = f"{arguments.top_spef}_{corner}.spef"
        inputs[f"tile SPEF {corner}"] = f"{arguments.tile_spef}_{corner}.spef"
        inputs[f"tile Liberty {corner}"] = f"{arguments.tile_liberty}_{corner}.lib"
    for mode in arguments.modes:
        inputs[f"SDC {mode}"] = sdc[mode]
    if estimated:
        if not Path(arguments.estimate_top_wires).exists():
            print(f"FLAT FAIL: database {arguments.estimate_top_wires} is missing")
            return 1
        netlist, spef = estimate_top(arguments, out / "estimate")
        inputs["top netlist"] = netlist
        for corner in arguments.corners:
            inputs[f"top SPEF {corner}"] = spef
    missing = [(name, path) for name, path in inputs.items() if not Path(path).is_file()]
    for name, path in missing:
        reason = " (the top has no extracted parasitics yet)" if name.startswith("top SPEF") else ""
        print(f"FLAT FAIL: {name} {path} is missing{reason}")
    if missing:
        return 1

    # ---------------------------------------------------------------- sessions
    (out / "reference.tcl").write_text(REFERENCE_TCL)
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    parallel = max(1, min(arguments.sessions, len(sessions), arguments.threads))
    threads = max(1, arguments.threads // parallel)
    print(f"flat timing: {len(sessions)} sessions, {parallel} at a time with {threads} threads each")
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(parallel) as pool:
        futures = [pool.submit(run_session, arguments, mode, corner, inputs, threads, tiles)
                   for mode, corner in sessions]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, status, problem = future.result()
            outcomes[(mode, corner)] = (status, problem)
            print(f"  {mode} {corner}: {'exit ' + str(status) if problem is None else problem}")

    # ---------------------------------------------------------------- judgement
    problems = []
    table = []
    details = []
    notes = []
    for mode, corner in sessions:
        status, problem = outcomes[(mode, corner)]
        worst, paths, other, found = judge_session(arguments, mode, corner, status, problem, tiles)
        problems += found
        if "annotation" in other:
            unannotated, partial, floating = other["annotation"]
            notes.append(f"{mode} {corner}: {other.get('cells', 0)} cells, {unannotated} drivers unannotated, "
                         f"{partial} partly annotated, {floating} with no net")
            for clock in REFERENCE_CLOCKS:
                notes.append(f"  {clock:8} top  {other.get(f'reference top {clock}', '-')}")
                notes.append(f"  {clock:8} flat {other.get(f'reference flat {clock}', '-')}")
        for check in CHECKS[corner]:
            row = [mode, corner, check]
            for key in ("worst", "port", "internal"):
                row.append(f"{worst[(key, check)][0]:+.2f}" if (key, check) in worst else "-")
            for section in SECTIONS:
                entry = lowest(paths, section, check, tiles)
                row.append(f"{entry[0]:+.2f} ({entry[1]})" if entry else "-")
            table.append(row)
            for key in ("worst", "port", "internal"):
                if (key, check) in worst:
                    slack, start, end = worst[(key, check)]
                    details.append(f"{mode:6} {corner:3} {check:6} {key:9} {'':>3} {slack:+10.2f}  {start} -> {end}")
            for (section, k, kind), (slack, start, end) in sorted(paths.items()):
                if kind == check:
                    details.append(f"{mode:6} {corner:3} {check:6} {section:9} {k:>3} {slack:+10.2f}  {start} -> {end}")

    header = ["mode", "corner", "check", "worst", "ports", "reg-reg", "hop (k)", "stall (k)", "hold_req (k)", "cb_full (k)"]
    widths = [max(len(str(row[i])) for row in [header] + table) for i in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    if estimated:
        lines.insert(0, f"ESTIMATED TOP WIRES from {arguments.estimate_top_wires}: not a sign-off result")
    lines.append("")
    lines.append("Slacks in ps. ports covers the paths from inputs and to outputs, and reg-reg the rest. Their")
    lines.append("budgets count from the register that the top picks nearest the mean clock arrival with the")
    lines.append("tiles by their Liberty views, as at sign-off (top below). The mean over every flat register")
    lines.append("would pick the one listed as flat, mostly a tile's. (k) is the tile of the lowest slack, and")
    lines.append("hop k runs from tile k to tile k+1.")
    lines.append(f"Every path: {out}/paths.txt")
    lines += notes
    summary = "\n".join(lines)
    (out / "summary.txt").write_text(summary + "\n")
    (out / "paths.txt").write_text("\n".join(details) + "\n")
    print(summary)

    for text in problems:
        print(f"FLAT FAIL: {text}")
    if problems:
        return 1
    print("FLAT ESTIMATE: no violation on estimated top wires" if estimated else "FLAT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
