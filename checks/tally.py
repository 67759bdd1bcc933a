#!/usr/bin/env python3
# ============================================================================
# tally.py : timing, clock, Vt, leakage and power tally of one level
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
KINDS = (("register", "registers"), ("clock", "clock cells"), ("buffer", "buffers and inverters"),
         ("logic", "other logic"))
VTS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
SLVT_MAX = 32.0
RVT_MIN = 35.0

# Origin of a cell by its instance name, digits read as N
ORIGINS = (
    (r"^_N_$", "synthesized cell, Vt from mapping or from repair"),
    (r"_repeater_N$", "strip-long repeater, made SLVT at global route"),
    (r"^clkloadN$", "dummy load of the clock tree builder"),
    (r"^tile_clock_N$", "tile clock pin buffer of the ECO's balance round"),
    (r"^(place|rebuffer|split|load_slew|output|input|hold|clone|wire)N$", "buffer inserted by repair"),
)


class TallyError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--db", required=True, help="the level's final database")
    parser.add_argument("--views", required=True, help="prefix of PREFIX_CORNER.spef and PREFIX_MODE_CORNER.sdc")
    parser.add_argument("--before", help="database before Vt recovery")
    parser.add_argument("--after", help="database after Vt recovery")
    parser.add_argument("--tile-views", help="top: prefix of the tile's PREFIX.lef and PREFIX_CORNER.lib")
    parser.add_argument("--tile-tally", help="top: the tile's tally folder, for its leakage")
    parser.add_argument("--power", help="the level's power breakdown, from checks/power_breakdown.py")
    parser.add_argument("--package", default="rtl/whitby_pkg.sv")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--vts", default="R L SL")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--out", default="build/tally")
    arguments = parser.parse_args()
    if arguments.level == "top" and not (arguments.tile_views and arguments.tile_tally):
        parser.error("the top needs --tile-views and --tile-tally")
    if (arguments.before is None) != (arguments.after is None):
        parser.error("--before and --after go together")
    return arguments


def tile_count(package):
    match = re.search(r"localparam\s+int\s+TILES\s*=\s*(\d+)\s*;", Path(package).read_text())
    if not match:
        raise TallyError(f"no TILES in {package}")
    return int(match.group(1))


# ---------------------------------------------------------------- sessions
def run(command, environment, log, timeout):
    with open(log, "w") as file:
        try:
            return subprocess.run(command, env=dict(os.environ, **environment), stdout=file,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"


def timing_session(arguments, inputs, folder, mode, corner, threads):
    results = folder / f"{mode}_{corner}.txt"
    results.unlink(missing_ok=True)
    environment = {"LEVEL": arguments.level, "MODE": mode, "CORNER": corner, "DB": inputs["database"],
                   "SPEF": inputs[f"SPEF {corner}"], "SDC": inputs[f"SDC {mode} {corner}"],
                   "FLOW_DIR": arguments.flow_dir, "VTS": arguments.vts, "THREADS": str(threads),
                   "RESULTS": str(results),
                   "CELLS": "1" if (mode, corner) == ("func", "SS") else "0",
                   "TILE_LEF": inputs.get("tile LEF", ""), "TILE_LIB": inputs.get(f"tile Liberty {corner}", "")}
    command = ["openroad", "-threads", str(threads), "-no_splash", "-exit", "checks/tally.tcl"]
    return run(command, environment, folder / f"{mode}_{corner}.log", arguments.timeout)


def leakage_session(arguments, inputs, folder, name, threads):
    report = folder / f"leakage_{name}.txt"
    report.unlink(missing_ok=True)
    environment = {"FLOW_DIR": arguments.flow_dir, "THREADS": str(threads), "VTS": arguments.vts,
                   "INPUT": inputs[f"database {name}"], "REPORT": str(report),
                   "MACRO_LEFS": inputs.get("tile LEF", ""), "MACRO_LIBS": inputs.get("tile Liberty TT", ""),
                   "MACRO_REPORT": inputs.get("tile leakage final", "")}
    command = ["openroad", "-threads", str(threads), "-no_splash", "-exit", "checks/leakage.tcl"]
    return run(command, environment, folder / f"leakage_{name}.log", arguments.timeout)


# ---------------------------------------------------------------- results
FIELDS = {"annotation": 3, "summary": 4, "group": 5, "port": 10, "clock": 7, "registers": 7, "tile_pins": 7,
          "cells": 4, "macros": 1, "slvt": 4}


def number(word):
    return None if word == "-" else float(word)


def read_timing(path):
    """The figures of one timing session, by key."""
    if not path.exists():
        raise TallyError(f"{path} was not written")
    figures = {key: [] for key in FIELDS}
    done = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if key == "fail":
            raise TallyError(" ".join(values))
        if key == "done" and not values:
            done = True
        elif FIELDS.get(key) == len(values):
            figures[key].append(values)
        else:
            raise TallyError(f"unparsed line in {path}: {line}")
    if not done:
        raise TallyError(f"{path} is incomplete")
    for key in ("annotation", "summary", "group", "port"):
        if not figures[key]:
            raise TallyError(f"no {key} section in {path}")
    return figures


def read_leakage(path):
    """Leakage of the level's own cells in W, and their count."""
    if not path.exists():
        raise TallyError(f"{path} was not written")
    text = path.read_text()
    leakage = re.search(r"^leakage of own cells\s+(\S+) W", text, re.MULTILINE)
    cells = re.search(r"^standard cells\s+(\d+)", text, re.MULTILINE)
    if not leakage or not cells:
        raise TallyError(f"no leakage or cell count in {path}")
    return float(leakage.group(1)), int(cells.group(1))


# ---------------------------------------------------------------- formatting
def table(header, rows):
    """Columns of figures align right, names left."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    figure = [all(re.match(r"^([-+]?[\d.]+%?|-|)$", str(row[i])) for row in rows) for i in range(len(header))]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(value).rjust(width) if figure[i] and i else str(value).ljust(width)
                 for i, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def slack(value):
    return "-" if value is None else f"{value:+.2f}"


def origin(pattern):
    for expression, text in ORIGINS:
        if re.search(expression, pattern):
            return text
    return "other"


def timing_lines(sessions):
    lines = ["1. Timing", "", "Slack in ps on the final database with the extracted SPEF and the SDC view of each",
             "mode and corner, one session per mode and corner.", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup, setup_total, hold, hold_total = (float(word) for word in sessions[(mode, corner)]["summary"][0])
            rows.append([mode, corner, slack(setup), f"{setup_total:.2f}", slack(hold), f"{hold_total:.2f}"])
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"], rows)
    lines += ["", "The worst path of each path group is below.", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for group, check, value, start, end in sessions[(mode, corner)]["group"]:
                rows.append([mode, corner, group.replace("~", " "), "setup" if check == "max" else "hold",
                             slack(float(value)), f"{start} -> {end}"])
    lines += table(["mode", "corner", "group", "check", "slack", "path"], rows)
    return lines


def port_lines(sessions):
    lines = ["2. Port Groups", "",
             "Worst slack in ps of the paths from each group's inputs and to its outputs. The budget is",
             "the SDC's -max port delay, counted from the clock arrival at the view's reference register,",
             "so a positive slack is what the group keeps inside the block beyond it.", ""]
    rows = []
    order = [(values[0], values[1]) for values in sessions[("func", "SS")]["port"]]
    for group, direction in order:
        for mode in MODES:
            entry = {}
            for corner in CORNERS:
                found = [values for values in sessions[(mode, corner)]["port"] if values[:2] == [group, direction]]
                if len(found) != 1:
                    raise TallyError(f"no port group {group} ({direction}) in the {mode} {corner} session")
                entry[corner] = found[0]
            count, low, high, unbudgeted = entry["SS"][2:6]
            budget = "-" if low == "-" else (f"{float(low):g}" if low == high else f"{float(low):g}-{float(high):g}")
            if unbudgeted != "0":
                budget += f" ({unbudgeted} none)"
            rows.append([group, direction, count, mode, budget,
                         slack(number(entry["SS"][6])), slack(number(entry["FF"][6])),
                         slack(number(entry["SS"][8])), slack(number(entry["FF"][8])),
                         entry["SS"][7] if mode == "func" else ""])
    lines += table(["group", "dir", "ports", "mode", "budget", "setup SS", "setup FF", "hold SS", "hold FF",
                    "register of the worst func setup path at SS"], rows)
    lines += ["", "A budget of - marks ports that the SDC bounds by set_max_delay instead (the asynchronous",
              "resets in func), and a slack of - a check that no path of the group has."]
    return lines


def clock_lines(sessions, level):
    lines = ["3. Clock Insertion", "",
             "Clock arrival in ps at the clock pins, midway between the early and the late arrival, on",
             "the func SDC. The skew is the latest less the earliest pin of the set. Port registers",
             "capture from a group's inputs or launch its outputs.", ""]
    sets = []
    for values in sessions[("func", "SS")]["clock"]:
        clock = values[0]
        sets.append(("clock", clock, f"every register on {clock}"))
        for registers in sessions[("func", "SS")]["registers"]:
            group, _, name = registers[0].rpartition("/")
            if name == clock and registers[1] != "0":
                sets.append(("registers", registers[0], f"port registers, {group}"))
    if level == "top":
        sets.insert(0, ("tile_pins", "clk", "tile clock pins"))
    rows = []
    for key, name, label in sets:
        row = [label, name.rpartition("/")[2], None]
        for corner in CORNERS:
            found = [values for values in sessions[("func", corner)][key] if values[0] == name]
            if len(found) != 1:
                raise TallyError(f"no {key} {name} in the func {corner} session")
            count, mean, low, high = found[0][1:5]
            row[2] = count
            row += [f"{float(mean):.1f}", f"{float(low):.1f}", f"{float(high):.1f}", f"{float(high) - float(low):.1f}"]
        rows.append(row)
    header = ["set", "clock", "pins"]
    for corner in CORNERS:
        header += [f"{corner} mean", f"{corner} min", f"{corner} max", f"{corner} skew"]
    lines += table(header, rows)
    if level == "top":
        pins = sessions[("func", "SS")]["tile_pins"][0]
        lines += ["", f"At SS the earliest tile clock pin is {pins[5]} and the latest {pins[6]}. The weight,",
                  "result and tile scan ports lead straight to the tile pins, so their registers are the",
                  "tiles' own and stand in the tile's tally."]
    return lines


def cell_lines(sessions, level, tiles):
    figures = sessions[("func", "SS")]
    counts, areas = {}, {}
    for kind, vt, count, area in figures["cells"]:
        counts[(kind, vt)] = int(count)
        areas[(kind, vt)] = float(area)
    for kind, _ in KINDS:
        for vt, _ in VTS:
            if (kind, vt) not in counts:
                raise TallyError(f"no cell count of {kind} {vt} in the func SS session")
    if not figures["macros"]:
        raise TallyError("no macro count in the func SS session")
    macros = int(figures["macros"][0][0])
    if macros != (tiles if level == "top" else 0):
        raise TallyError(f"{macros} macros in whitby_{level}")

    lines = ["4. Cells by Vt and Kind", "",
             f"Standard cells of whitby_{level} by Vt class (name suffix _R, _L, _SL) and kind, taps, fill",
             "and decap left out" + (f", and the {tiles} tiles counted in their own tally." if level == "top" else "."),
             "Area in um2 from the cells' LEF outlines.", ""]
    rows = []
    for kind, label in KINDS + (("total", "total"),):
        kinds = [name for name, _ in KINDS] if kind == "total" else [kind]
        row = [label]
        row += [sum(counts[(name, vt)] for name in kinds) for vt, _ in VTS]
        row.append(sum(row[1:4]))
        row += [f"{sum(areas[(name, vt)] for name in kinds):.1f}" for vt, _ in VTS]
        row.append(f"{sum(areas[(name, vt)] for name in kinds for vt, _ in VTS):.1f}")
        rows.append(row)
    total = rows[-1][4]
    total_area = float(rows[-1][8])
    if total == 0:
        raise TallyError("no standard cells counted")
    share = {vt: 100.0 * rows[-1][1 + i] / total for i, (vt, _) in enumerate(VTS)}
    area_share = {vt: 100.0 * float(rows[-1][5 + i]) / total_area for i, (vt, _) in enumerate(VTS)}
    rows.append(["share of cells"] + [f"{share[vt]:.1f}%" for vt, _ in VTS] + ["", "", "", "", ""])
    rows.append(["share of area", "", "", "", ""] + [f"{area_share[vt]:.1f}%" for vt, _ in VTS] + [""])
    header = ["kind"] + [f"{name} cells" for _, name in VTS] + ["cells"] + [f"{name} um2" for _, name in VTS] + ["um2"]
    lines += table(header, rows)
    slvt_verdict = "met" if share["SL"] <= SLVT_MAX else "MISSED"
    rvt_verdict = "met" if share["R"] >= RVT_MIN else "MISSED"
    lines += ["", f"SLVT {share['SL']:.1f}% of cells against at most {SLVT_MAX:g}%: {slvt_verdict}. "
                  f"RVT {share['R']:.1f}% against at least {RVT_MIN:g}%: {rvt_verdict}."]

    lines += ["", "The SLVT cells are listed below by instance name, digits read as N.", ""]
    groups = {}
    for pattern, kind, master, count in figures["slvt"]:
        entry = groups.setdefault((pattern, kind), [0, set()])
        entry[0] += int(count)
        entry[1].add(master.replace("_ASAP7_75t_SL", ""))
    rows = []
    for (pattern, kind), (count, masters) in sorted(groups.items()):
        names = sorted(masters)
        listed = " ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
        rows.append([pattern, kind, count, listed, origin(pattern)])
    lines += table(["instances", "kind", "cells", "cells used", "origin"], rows) if rows else ["none"]
    return lines


def leakage_lines(level, leakage, tile_leakage, tiles):
    lines = ["5. Leakage at TT (estimate)", "",
             "Leakage from the kit's TT Liberty, independent of activity. It is an estimate: the TT",
             "library's figure per cell, without temperature or IR correction.", ""]
    rows = []
    if level == "tile":
        before, after, final = leakage["before"], leakage["after"], leakage["final"]
        rows.append(["tile, before Vt recovery", before[1], f"{before[0] * 1e6:.2f}"])
        rows.append(["tile, after Vt recovery", after[1], f"{after[0] * 1e6:.2f}"])
        rows.append(["tile, final database", final[1], f"{final[0] * 1e6:.2f}"])
        lines += table(["database", "cells", "leakage uW"], rows)
        lines += ["", f"Vt recovery lowers the tile's leakage by {100.0 * (1 - after[0] / before[0]):.1f}%."]
        return lines

    own, cells = leakage["final"]
    before, after = tile_leakage["before"][0], tile_leakage["after"][0]
    rows.append(["top's own cells", cells, f"{own * 1e6:.2f}", f"{own * 1e6:.2f}"])
    rows.append(["one tile", tile_leakage["after"][1], f"{before * 1e6:.2f}", f"{after * 1e6:.2f}"])
    rows.append([f"slice ({tiles} tiles and the top's own cells)", "",
                 f"{(tiles * before + own) * 1e6:.2f}", f"{(tiles * after + own) * 1e6:.2f}"])
    lines += table(["part", "cells", "before uW", "after uW"], rows)
    lines += ["", "The top has no Vt recovery stage, so its own cells' final figure stands before and after.",
              "Its SLVT cells are those of the list in section 4, chosen for the strip-long wires and by",
              "the tree builder and repair. The tile's figures come from its own tally."]
    return lines


def power_lines(path, design):
    lines = Path(path).read_text().rstrip("\n").split("\n")
    if not lines[0].startswith(f"Power of {design} "):
        raise TallyError(f"{path} is not the power breakdown of {design}")
    return ["6. Power by Kind and Unit", ""] + lines


# ---------------------------------------------------------------- main
def main():
    arguments = parse_arguments()
    design = f"whitby_{arguments.level}"
    out = Path(arguments.out)
    folder = out / design
    folder.mkdir(parents=True, exist_ok=True)
    report = out / f"{design}.txt"
    report.unlink(missing_ok=True)
    tiles = tile_count(arguments.package)

    # ------------------------------------------------------------ inputs
    inputs = {"database": arguments.db, "database final": arguments.db}
    for corner in CORNERS:
        inputs[f"SPEF {corner}"] = f"{arguments.views}_{corner}.spef"
        for mode in MODES:
            inputs[f"SDC {mode} {corner}"] = f"{arguments.views}_{mode}_{corner}.sdc"
    leakage_names = ["final"]
    if arguments.before:
        inputs["database before"] = arguments.before
        inputs["database after"] = arguments.after
        leakage_names = ["before", "after", "final"]
    if arguments.level == "top":
        inputs["tile LEF"] = f"{arguments.tile_views}.lef"
        for corner in CORNERS + ("TT",):
            inputs[f"tile Liberty {corner}"] = f"{arguments.tile_views}_{corner}.lib"
        for name in ("before", "after", "final"):
            inputs[f"tile leakage {name}"] = f"{arguments.tile_tally}/leakage_{name}.txt"
    if arguments.power:
        inputs["power breakdown"] = arguments.power
    missing = [(name, path) for name, path in inputs.items() if not Path(path).is_file()]
    for name, path in missing:
        print(f"TALLY FAIL: {name} {path} is missing")
    if missing:
        return 1

    # ------------------------------------------------------------ sessions
    jobs = [("timing", mode, corner) for mode in MODES for corner in CORNERS]
    jobs += [("leakage", name, "TT") for name in leakage_names]
    parallel = max(1, min(arguments.threads, len(jobs)))
    threads = max(1, arguments.threads // parallel)
    print(f"tally of {design}: {len(jobs)} sessions, {parallel} at a time")
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(parallel) as pool:
        futures = {}
        for job in jobs:
            kind, name, corner = job
            if kind == "timing":
                futures[pool.submit(timing_session, arguments, inputs, folder, name, corner, threads)] = job
            else:
                futures[pool.submit(leakage_session, arguments, inputs, folder, name, threads)] = job
        for future in concurrent.futures.as_completed(futures):
            outcomes[futures[future]] = future.result()
            print(f"  {' '.join(futures[future])}: exit {outcomes[futures[future]]}")

    # ------------------------------------------------------------ figures
    problems = []
    sessions, leakage = {}, {}
    for job in jobs:
        kind, name, corner = job
        log = folder / (f"{name}_{corner}.log" if kind == "timing" else f"leakage_{name}.log")
        try:
            if kind == "timing":
                sessions[(name, corner)] = read_timing(folder / f"{name}_{corner}.txt")
            else:
                leakage[name] = read_leakage(folder / f"leakage_{name}.txt")
            if outcomes[job] != 0:
                raise TallyError(f"exit {outcomes[job]}")
        except TallyError as error:
            problems.append(f"{' '.join(job)}: {error} (see {log})")
    tile_leakage = {}
    if arguments.level == "top" and not problems:
        for name in ("before", "after"):
            try:
                tile_leakage[name] = read_leakage(Path(inputs[f"tile leakage {name}"]))
            except TallyError as error:
                problems.append(str(error))

    lines = []
    if not problems:
        annotation = max((tuple(int(word) for word in figures["annotation"][0]) for figures in sessions.values()))
        lines = [f"{design} tally", "=" * len(f"{design} tally"), "",
                 f"{'database':19} {arguments.db}",
                 f"{'parasitics':19} {arguments.views}_{{{','.join(CORNERS)}}}.spef",
                 f"{'constraints':19} {arguments.views}_{{{','.join(MODES)}}}_{{{','.join(CORNERS)}}}.sdc",
                 *([f"{'before Vt recovery':19} {arguments.before}", f"{'after Vt recovery':19} {arguments.after}"]
                   if arguments.before else []),
                 f"{'annotation':19} {annotation[0]} drivers without parasitics, {annotation[1]} in part, "
                 f"{annotation[2]} without a load", ""]
        try:
            lines += timing_lines(sessions) + [""]
            lines += port_lines(sessions) + [""]
            lines += clock_lines(sessions, arguments.level) + [""]
            lines += cell_lines(sessions, arguments.level, tiles) + [""]
            lines += leakage_lines(arguments.level, leakage, tile_leakage, tiles)
            if arguments.power:
                lines += [""] + power_lines(arguments.power, design)
        except TallyError as error:
            problems.append(str(error))

    for text in problems:
        print(f"TALLY FAIL: {text}")
    if problems:
        return 1
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"TALLY DONE: {report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TallyError as error:
        print(f"TALLY FAIL: {error}")
        sys.exit(1)
