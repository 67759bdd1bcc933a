#!/usr/bin/env python3
# ============================================================================
# hold_report.py : top hold and port buffers, two layouts compared
# ============================================================================

import argparse
import collections
import csv
import math
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
from timing_model import parse

STAGES = ("4_2_cts", "4_3_stitch", "5_1_grt", "5_2_route", "5_3_eco_func", "5_3_eco", "5_4_eco", "6_final")
STAGE_NAMES = {"4_2_cts": "tree stage", "5_1_grt": "global route", "5_3_eco_func": "ECO func",
               "5_3_eco": "ECO shift", "5_4_eco": "ECO func 2"}
GROUPS = ("weight", "drain", "scan", "status", "act hop", "control data", "control scan", "control logic",
          "output port", "several")
PIN_GROUPS = (("act_in_", "act hop"), ("wgt_", "weight"), ("res_credit", "drain"), ("scan_in", "scan"),
              ("stall", "status"), ("rst_n", "status"))


class ReportError(Exception):
    pass


def mean(values):
    return statistics.fmean(values) if values else float("nan")


def pin_group(pin):
    for prefix, group in PIN_GROUPS:
        if pin.startswith(prefix):
            return group
    raise ReportError(f"tile pin {pin} belongs to no group")


# ---------------------------------------------------------------- inputs
def read_trace(path):
    if not path.is_file():
        raise ReportError(f"missing trace {path}")
    with path.open() as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise ReportError(f"empty trace {path}")
    return {row["name"]: row for row in rows}


def read_power(path):
    if not path.is_file():
        raise ReportError(f"missing power table {path}")
    power = {}
    with path.open() as file:
        for row in csv.DictReader(file, delimiter="\t"):
            power[row["instance"]] = (float(row["total_w"]) * 1e3, float(row["switching_w"]) * 1e3)
    return power


LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.*)$")


def read_paths(path):
    """Each min path of an OpenSTA full_clock_expanded report as a dict of its figures."""
    if not path.is_file():
        raise ReportError(f"missing path report {path}")
    paths = []
    for block in path.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        sections = block.split("data arrival time")
        if len(sections) < 2 or "slack" not in block:
            raise ReportError(f"unparsed path from {start} in {path}")
        launch, capture = sections[0], sections[1]
        figure = {"start": start, "hold_buffers": 0, "hold_delay": 0.0, "launch": None, "end": None}
        for line in launch.splitlines():
            match = LINE.match(line)
            if not match:
                continue
            delay, time, text = float(match.group(1)), float(match.group(2)), match.group(3)
            if text.startswith("input external delay") or re.search(r"/(CLK|clk) \(", text):
                figure["launch"] = time
            if re.match(r"hold\d+/Y ", text):
                figure["hold_buffers"] += 1
                figure["hold_delay"] += delay
            figure["end"] = text.split()[0]
            figure["arrival"] = time
        for line in capture.splitlines():
            match = LINE.match(line)
            if match:
                delay, time, text = float(match.group(1)), float(match.group(2)), match.group(3)
                if re.search(r"/(CLK|clk) \(", text):
                    figure["capture"] = time
                elif text.startswith("clock reconvergence pessimism"):
                    figure["crpr"] = delay
                elif text.startswith("library hold time"):
                    figure["library_hold"] = delay
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        if match:
            figure["slack"] = float(match.group(1))
        missing = [key for key in ("launch", "capture", "library_hold", "slack", "arrival") if figure.get(key) is None]
        if missing:
            raise ReportError(f"path from {start} in {path} lacks {' '.join(missing)}")
        paths.append(figure)
    if not paths:
        raise ReportError(f"no path in {path}")
    return paths


def read_clock(path):
    if not path.is_file():
        raise ReportError(f"missing clock report {path}")
    figures = {"tiles": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "mean":
            figures["mean"] = float(words[1])
        elif words[0] == "reference":
            figures["reference"] = (words[1], float(words[2]))
        elif words[0] == "tile_clk":
            figures["tiles"][int(re.search(r"\[(\d+)\]", words[1]).group(1))] = float(words[2])
        elif words[0] == "delay_buffers":
            figures["delay_buffers"] = int(words[1])
        else:
            raise ReportError(f"unparsed line in {path}: {line}")
    return figures


# ---------------------------------------------------------------- Liberty views
def table_value(group, row, column):
    """One entry of a Liberty table at the given index values."""
    indices, text = [], ""
    for item in group.items:
        if not isinstance(item, str):
            continue
        if item.startswith("index_"):
            indices.append([float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", item.split("(", 1)[1])])
        elif text or item.startswith("values("):
            text += item
    values = [float(value) for value in re.findall(r"-?\d+\.\d+|-?\d+(?=[,\"])", text.split("(", 1)[1])]
    if len(indices) != 2 or len(values) != len(indices[0]) * len(indices[1]):
        raise ReportError(f"unparsed table {group.head}")
    return values[indices[0].index(row) * len(indices[1]) + indices[1].index(column)]


def read_liberty(path, check_slews, delay_point):
    """Hold, and early and late clock to output, of every pin of the tile's model at one table point."""
    if not path.is_file():
        raise ReportError(f"missing Liberty view {path}")
    library = parse(path.read_text()).groups("library")
    if not library:
        raise ReportError(f"no library in {path}")
    cells = library[0].groups("cell")
    pins = {}
    def collect(group):
        for pin in group.groups("pin"):
            pins[pin.argument()] = pin
        for bus in group.groups("bus"):
            collect(bus)
    collect(cells[0])
    figures = {}
    for name, pin in pins.items():
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            if kind == "hold_rising":
                figures[(name, "hold")] = max(table_value(g, *check_slews) for g in timing.groups()
                                              if g.name() in ("rise_constraint", "fall_constraint"))
            elif kind == "rising_edge":
                key = "early" if timing.attribute("sdf_cond") == "early" else "late"
                figures[(name, key)] = min(table_value(g, *delay_point) for g in timing.groups()
                                           if g.name() in ("cell_rise", "cell_fall"))
            elif kind == "min_clock_tree_path":
                figures[(name, "tree min")] = max(float(v) for g in timing.groups()
                                                  for item in g.items if isinstance(item, str)
                                                  for v in re.findall(r"\d+\.\d+", item))
            elif kind == "max_clock_tree_path":
                figures[(name, "tree max")] = max(float(v) for g in timing.groups()
                                                  for item in g.items if isinstance(item, str)
                                                  for v in re.findall(r"\d+\.\d+", item))
    if not figures:
        raise ReportError(f"no timing arc read from {path}")
    return figures


def read_nets(path):
    if not path.is_file():
        raise ReportError(f"missing net report {path}")
    nets = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            raise ReportError(f"unparsed line in {path}: {line}")
        nets[words[0]] = (float(words[1]), float(words[2]), float(words[3]))
    return nets


def read_tree_hold(path):
    """The tree stage's worst hold paths into tile pins: launch reference and tile clock pin at FF."""
    if not path.is_file():
        raise ReportError(f"missing tree stage report {path}")
    found = []
    for block in path.read_text().split("Startpoint: ")[1:]:
        end = re.search(r"^Endpoint: g_tile\[(\d+)\]", block, re.M)
        if not end or "Corner: FF" not in block:
            continue
        delays = re.findall(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay", block, re.M)
        hold = re.search(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+library hold time", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        if len(delays) != 2 or not hold or not slack:
            raise ReportError(f"unparsed tree stage path to tile {end.group(1)} in {path}")
        found.append((int(end.group(1)), block.split()[0], float(delays[0]), float(delays[1]),
                      float(hold.group(1)), float(slack.group(1))))
    if not found:
        raise ReportError(f"no FF path into a tile pin in {path}")
    return found


# ---------------------------------------------------------------- tables
def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, ""]
    lines.append("  ".join(f"{cell:<{widths[i]}}" if i == 0 else f"{cell:>{widths[i]}}" for i, cell in enumerate(header)))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{cell:<{widths[i]}}" if i == 0 else f"{cell:>{widths[i]}}" for i, cell in enumerate(row)))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--traces", required=True, help="folder with one trace folder per layout")
    parser.add_argument("--paths", required=True, help="folder with the path and clock reports")
    parser.add_argument("--power", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="sign-off power tables of the top")
    parser.add_argument("--layouts", nargs=2, default=("release", "main"))
    parser.add_argument("--margin", type=float, default=10.0, help="the flow's hold margin in ps")
    parser.add_argument("--eco-margin", type=float, default=6.0, help="the ECO's hold margin in ps")
    parser.add_argument("--tree-hold", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="the tree stage's hold reports (cts_hold.txt) of the two tops")
    parser.add_argument("--liberty", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="folders of the two tile builds with their Liberty views")
    arguments = parser.parse_args()
    before, after = arguments.layouts
    lines = [f"Written by flow/top/hold_report.py: {before} against {after}.", ""]

    # ------------------------------------------------------------ buffers by group and stage
    traces = {layout: {stage: read_trace(Path(arguments.traces) / layout / f"{stage}.tsv") for stage in STAGES}
              for layout in arguments.layouts}
    power = {layout: read_power(Path(name)) for layout, name in zip(arguments.layouts, arguments.power)}
    for layout in arguments.layouts:
        final = traces[layout]["6_final"]
        missing = [name for name in final if name not in power[layout]]
        if missing:
            raise ReportError(f"{len(missing)} buffers of {layout} have no power, e.g. {missing[:3]}")

    def added_in(layout, name):
        for stage in STAGES:
            if name in traces[layout][stage]:
                return stage
        raise ReportError(f"{name} is in no stage of {layout}")

    for kind in ("hold", "port"):
        rows = []
        totals = {layout: [0, 0.0, 0.0] for layout in arguments.layouts}
        for group in GROUPS:
            figures = []
            for layout in arguments.layouts:
                names = [name for name, row in traces[layout]["6_final"].items() if row["kind"] == kind and row["group"] == group]
                figures.append((len(names), sum(power[layout][name][0] for name in names),
                                sum(power[layout][name][1] for name in names)))
                for i in range(3):
                    totals[layout][i] += figures[-1][i]
            if figures[0][0] or figures[1][0]:
                rows.append([group, figures[0][0], f"{figures[0][1]:.3f}", f"{figures[0][2]:.3f}",
                             figures[1][0], f"{figures[1][1]:.3f}", f"{figures[1][2]:.3f}"])
        rows.append(["total"] + [value for layout in arguments.layouts
                                 for value in (totals[layout][0], f"{totals[layout][1]:.3f}", f"{totals[layout][2]:.3f}")])
        lines += table(f"{kind} buffers of the final layouts by the endpoint they serve (mW at TT, sign-off's table)",
                       ["endpoint", f"{before} cells", "mW", "switching", f"{after} cells", "mW", "switching"], rows)

    stages = [stage for stage in STAGES if stage in STAGE_NAMES]
    for layout in arguments.layouts:
        counts = collections.Counter()
        for name, row in traces[layout]["6_final"].items():
            if row["kind"] == "hold":
                counts[(row["group"], added_in(layout, name))] += 1
        for stage in STAGES:
            if stage not in STAGE_NAMES and any(stage == added for _, added in counts):
                raise ReportError(f"hold buffers of {layout} first appear at {stage}, which repairs nothing")
        rows = []
        for group in GROUPS:
            if any(counts[(group, stage)] for stage in stages):
                rows.append([group] + [counts[(group, stage)] for stage in stages]
                            + [sum(counts[(group, stage)] for stage in stages)])
        rows.append(["total"] + [sum(counts[(group, stage)] for group in GROUPS) for stage in stages]
                    + [sum(counts.values())])
        removed = {stage: sum(1 for name, row in traces[layout][stage].items()
                              if row["kind"] == "hold" and name not in traces[layout]["6_final"]) for stage in stages}
        lines += table(f"hold buffers of {layout} by the stage that added them"
                       f" (added and later removed: {sum(removed.values())})",
                       ["endpoint"] + [STAGE_NAMES[stage] for stage in stages] + ["final"], rows)

    # ------------------------------------------------------------ weight buffers by tile
    rows = []
    for tile in range(16):
        row = [str(tile)]
        for layout in arguments.layouts:
            final = traces[layout]["6_final"]
            row.append(sum(1 for r in final.values() if r["kind"] == "hold" and r["group"] == "weight" and r["tile"] == str(tile)))
        rows.append(row)
    clock = {layout: read_clock(Path(arguments.paths) / f"{layout}_FF_clock.txt") for layout in arguments.layouts}
    top_paths = {layout: read_paths(Path(arguments.paths) / f"{layout}_FF_paths.txt") for layout in arguments.layouts}
    for row in rows:
        tile = int(row[0])
        row += [f"{clock[layout]['tiles'][tile]:.1f}" for layout in arguments.layouts]
        for layout in arguments.layouts:
            paths = [p for p in top_paths[layout] if p["end"].startswith(f"g_tile[{tile}].")
                     and pin_group(p["end"].split("/")[-1]) == "weight"]
            row.append(f"{mean([p['slack'] - p['hold_delay'] for p in paths]):.1f}")
    lines += table("hold buffers on each tile's weight pins, the tile's clock pin at FF (ps, midway early and late)"
                   " and the weight pins' mean hold slack at FF without their hold buffers (ps)",
                   ["tile", f"{before} buffers", f"{after} buffers", f"{before} clk", f"{after} clk",
                    f"{before} without", f"{after} without"], rows)

    # ------------------------------------------------------------ tree stage
    rows = []
    for layout, name in zip(arguments.layouts, arguments.tree_hold):
        for tile, start, launch, capture, hold, slack in sorted(read_tree_hold(Path(name))):
            rows.append([layout, tile, start, f"{launch:.1f}", f"{capture:.1f}", f"{launch - capture:.1f}",
                         f"{hold:.1f}", f"{slack:.1f}"])
    lines += table("the tree stage's worst hold paths into tile pins after its repair, on its global route's"
                   " estimate at FF (ps): reference register's clock, tile clock pin and their difference",
                   ["layout", "tile", "from", "reference", "tile clk", "difference", "lib hold", "slack"], rows)

    # ------------------------------------------------------------ top paths
    lines.append("reference register at FF: " + ", ".join(
        f"{layout} {clock[layout]['reference'][0]} {clock[layout]['reference'][1]:.1f} ps"
        f" (top mean {clock[layout]['mean']:.1f} ps, tile pins {mean(list(clock[layout]['tiles'].values())):.1f} ps)"
        for layout in arguments.layouts))
    lines.append("")
    rows = []
    for group in ("weight", "drain", "scan", "status", "act hop"):
        for layout in arguments.layouts:
            paths = [p for p in top_paths[layout] if pin_group(p["end"].split("/")[-1]) == group]
            without = [p["slack"] - p["hold_delay"] for p in paths]
            rows.append([group if layout == before else "", layout, len(paths),
                         f"{mean([p['library_hold'] for p in paths]):.1f}",
                         f"{mean([p['capture'] + p['crpr'] for p in paths]):.1f}",
                         f"{mean([p['launch'] for p in paths]):.1f}",
                         f"{mean([p['arrival'] - p['launch'] - p['hold_delay'] for p in paths]):.1f}",
                         f"{mean(without):.1f}", sum(1 for value in without if value < arguments.margin),
                         f"{mean([p['hold_buffers'] for p in paths]):.2f}"])
    lines += table("hold paths into the tile pins at FF on the final layouts, means over the pins (ps)."
                   " 'without' takes the hold buffers' delay off the slack, 'short' counts pins under the margin",
                   ["pins", "layout", "paths", "lib hold", "capture clk", "launch", "path", "without", "short",
                    "buffers"], rows)

    rows = []
    for layout in arguments.layouts:
        holds = sorted(p["library_hold"] for p in top_paths[layout] if pin_group(p["end"].split("/")[-1]) == "weight")
        count = len(holds)
        rows.append([layout, count] + [f"{holds[min(count - 1, int(share * count))]:.1f}" for share in (0.1, 0.5, 0.9)]
                    + [f"{holds[-1]:.1f}", f"{statistics.pstdev(holds):.1f}"])
    lines += table("the tile view's hold at the 1,952 weight pins, at the slews of the routed top at FF (ps)",
                   ["layout", "pins", "10%", "median", "90%", "max", "deviation"], rows)

    # ------------------------------------------------------------ tile side
    tile_paths = {layout: read_paths(Path(arguments.paths) / f"{layout}_tile_FF_paths.txt") for layout in arguments.layouts}
    tile_clock = {layout: read_clock(Path(arguments.paths) / f"{layout}_tile_FF_clock.txt") for layout in arguments.layouts}
    rows = []
    for group in ("weight", "drain", "scan", "status", "act hop"):
        for layout in arguments.layouts:
            worst = {}
            for p in tile_paths[layout]:
                name = re.sub(r"\\", "", p["start"])
                if pin_group(name) == group and (name not in worst or p["slack"] < worst[name]["slack"]):
                    worst[name] = p
            paths = list(worst.values())
            # The tile's input delay counts from its reference register, so
            # the pin's own time is the launch time.
            rows.append([group if layout == before else "", layout, len(paths),
                         f"{mean([p['capture'] + p['crpr'] for p in paths]):.1f}",
                         f"{mean([p['arrival'] - p['launch'] for p in paths]):.1f}",
                         f"{mean([p['hold_buffers'] for p in paths]):.2f}",
                         f"{mean([p['capture'] + p['crpr'] + p['library_hold'] - (p['arrival'] - p['launch']) for p in paths]):.1f}"])
    lines += table("inside the tile at FF: capture register clock from the tile's clk pin, pin to D,"
                   " the tile's own hold buffers, and the hold at the pin that follows (ps)",
                   ["pins", "layout", "pins", "capture clk", "pin to D", "buffers", "hold at pin"], rows)
    lines.append("delay buffers in the tile's clock tree: " + ", ".join(
        f"{layout} {tile_clock[layout]['delay_buffers']}" for layout in arguments.layouts)
        + "; tile mean register clock at FF: " + ", ".join(
        f"{layout} {tile_clock[layout]['mean']:.1f} ps" for layout in arguments.layouts))

    # ------------------------------------------------------------ buffers that routed timing needs
    # Taking the buffers out would also shorten the wires, so the count is
    # an estimate from the mean delay of one buffer in place.
    rows = []
    for group in ("weight", "scan", "drain"):
        for layout in arguments.layouts:
            paths = [p for p in top_paths[layout] if pin_group(p["end"].split("/")[-1]) == group]
            buffered = [p for p in top_paths[layout] if p["hold_buffers"]]
            step = sum(p["hold_delay"] for p in buffered) / sum(p["hold_buffers"] for p in buffered)
            need = {margin: sum(max(0, math.ceil((margin - (p["slack"] - p["hold_delay"])) / step)) for p in paths)
                    for margin in (arguments.margin, arguments.eco_margin)}
            rows.append([group if layout == before else "", layout, sum(p["hold_buffers"] for p in paths),
                         f"{step:.1f}", need[arguments.margin], need[arguments.eco_margin]])
    lines += table("hold buffers on the worst path into each tile input pin against the count that routed"
                   " timing at FF needs, from the slack without them over one buffer's mean delay",
                   ["pins", "layout", "in place", "ps each", f"need at {arguments.margin:g} ps",
                    f"need at {arguments.eco_margin:g} ps"], rows)

    # ------------------------------------------------------------ shares of the change
    # Each pin's slack without its hold buffers is the clock difference
    # (reference less tile clock pin and pessimism), plus the top's path,
    # less the tile view's hold and the uncertainty. Each term is taken in
    # turn from the earlier layout's same pin.
    def terms(p):
        return {"clock": p["launch"] - p["capture"] - p["crpr"], "path": p["arrival"] - p["launch"] - p["hold_delay"],
                "hold": p["library_hold"], "rest": p["slack"] - p["hold_delay"]
                - (p["launch"] - p["capture"] - p["crpr"]) - (p["arrival"] - p["launch"] - p["hold_delay"])
                + p["library_hold"]}
    pins = {layout: {p["end"]: terms(p) for p in top_paths[layout]
                     if pin_group(p["end"].split("/")[-1]) in ("weight", "scan", "drain")} for layout in arguments.layouts}
    if set(pins[before]) != set(pins[after]):
        raise ReportError("the two layouts time different tile input pins")
    buffered = [p for p in top_paths[after] if p["hold_buffers"]]
    step = sum(p["hold_delay"] for p in buffered) / sum(p["hold_buffers"] for p in buffered)
    def need(swapped, margin):
        count = 0
        for pin, own in pins[after].items():
            figures = dict(own)
            for term in swapped:
                figures[term] = pins[before][pin][term]
            slack = figures["clock"] + figures["path"] - figures["hold"] + figures["rest"]
            count += max(0, math.ceil((margin - slack) / step))
        return count
    rows = []
    for label, swapped in ((f"{after} as routed", ()), (f"{before}'s clock difference", ("clock",)),
                           (f"{before}'s tile view hold", ("hold",)), (f"{before}'s top path", ("path",)),
                           (f"{before}'s clock and view hold", ("clock", "hold")),
                           (f"{before}'s clock, hold and path", ("clock", "hold", "path"))):
        rows.append([label, need(swapped, arguments.margin), need(swapped, arguments.eco_margin)])
    lines += table(f"hold buffers that routed timing at FF needs on the weight, scan and drain pins of {after},"
                   f" with terms of each pin's slack taken from {before}",
                   ["case", f"need at {arguments.margin:g} ps", f"need at {arguments.eco_margin:g} ps"], rows)

    # ------------------------------------------------------------ drivers of the weight pins
    rows = []
    for layout in arguments.layouts:
        final = traces[layout]["6_final"]
        drivers = collections.defaultdict(list)
        for name, row in final.items():
            if row["group"] == "weight" and re.search(r"u_tile/wgt_", row["loads"]):
                drivers[row["kind"]].append(power[layout][name][1])
        for kind in ("port", "hold"):
            if drivers[kind]:
                rows.append([layout, kind, len(drivers[kind]), f"{sum(drivers[kind]):.3f}",
                             f"{1e3 * mean(drivers[kind]):.3f}"])
    lines += table("cells that drive a tile weight pin: switching power at TT (mW, and uW a cell)",
                   ["layout", "driver", "cells", "switching mW", "uW a cell"], rows)

    # ------------------------------------------------------------ tile pin nets
    nets = {layout: read_nets(Path(arguments.paths) / f"{layout}_tile_FF_nets.txt") for layout in arguments.layouts}
    rows = []
    for group in ("weight", "drain", "scan", "status", "act hop"):
        for layout in arguments.layouts:
            members = [figures for name, figures in nets[layout].items() if pin_group(name) == group]
            rows.append([group if layout == before else "", layout, len(members),
                         f"{mean([m[0] for m in members]):.3f}", f"{mean([m[1] for m in members]):.3f}",
                         f"{mean([m[2] for m in members]):.1f}"])
    lines += table("the tile's input nets at FF on its final layout: pin and wire capacitance (fF) and the"
                   " farthest load's distance from the pin (um)",
                   ["pins", "layout", "nets", "pins fF", "wire fF", "distance"], rows)

    # ------------------------------------------------------------ Liberty views
    for corner in ("FF", "SS"):
        views = {layout: read_liberty(Path(folder) / f"whitby_tile_{corner}.lib", (20, 20), (20, 5.76))
                 for layout, folder in zip(arguments.layouts, arguments.liberty)}
        rows = []
        for group, key in (("weight", "hold"), ("drain", "hold"), ("scan", "hold"), ("status", "hold"),
                           ("act hop", "hold"), ("act hop", "early"), ("act hop", "late")):
            row = [f"{group} {key}"]
            for layout in arguments.layouts:
                values = [value for (name, kind), value in views[layout].items()
                          if kind == key and not name.startswith("act_out") and pin_group(name) == group] \
                    if key == "hold" else \
                    [value for (name, kind), value in views[layout].items()
                     if kind == key and name.startswith("act_out_")]
                row += [len(values), f"{mean(values):.1f}", f"{min(values):.1f}", f"{max(values):.1f}"]
            rows.append(row)
        for key in ("tree min", "tree max"):
            rows.append([f"clk {key}"] + [value for layout in arguments.layouts
                                          for value in (1, f"{views[layout][('clk', key)]:.1f}", "", "")])
        lines += table(f"the tile's Liberty views at {corner}: hold at 20 ps clock and data slew, clock to"
                       " output at 20 ps and 5.76 fF (ps)",
                       ["arc", f"{before} pins", "mean", "min", "max", f"{after} pins", "mean", "min", "max"], rows)
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"HOLD REPORT FAIL: {error}")
        sys.exit(1)
