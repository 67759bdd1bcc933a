#!/usr/bin/env python3
# ============================================================================
# compare.py : before-and-after tables of two release builds
# ============================================================================
"""Writes the before-and-after tables of a release record.

Each build folder gives sign-off's report.json of both levels, the tallies,
the power breakdown, the clock tree check of the routed top and the hold
buffer classes of both levels. A release whose build folder is gone is read
from its snapshot, the JSON file that --snapshot wrote from its build, or
that runs/snapshot_from_record.py wrote from its run record."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("whitby_tile", "whitby_top")


def fail(message):
    sys.exit("compare: " + message)


def read(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


def report(build, level):
    data = json.loads(read(build / "signoff" / level / "report.json"))
    if data.get("verdict") != "PASS":
        fail(f"{build}: sign-off of {level} is {data.get('verdict')}, not PASS")
    return data["figures"]


def breakdown(folder, level):
    rows = {}
    for line in read(folder / f"{level}_power.tsv").splitlines()[1:]:
        section, name, cells, mw = line.split("\t")
        rows[(section, name)] = (int(cells), float(mw))
    if not any(section == "kind" for section, _ in rows):
        fail(f"{folder}: no kind rows in the power breakdown of {level}")
    return rows


def tally_vt(build, level):
    text = read(build / "tally" / f"{level}.txt")
    match = re.search(r"^share of cells\s+(\S+)%\s+(\S+)%\s+(\S+)%", text, re.M)
    if not match:
        fail(f"{build}: no Vt shares in the tally of {level}")
    return [float(value) for value in match.groups()]


def leakage(build, level):
    name = "leakage_tile_6_final.txt" if level == "whitby_tile" else "leakage_top_6_final.txt"
    text = read(build / "checks" / name)
    match = re.search(r"^leakage in total\s+(\S+) W", text, re.M)
    if not match:
        fail(f"{build}: no total leakage in {name}")
    return float(match.group(1)) * 1e6


def clock_tree(build):
    text = read(build / "checks" / "clock_tree_5_2_route.txt")
    spread = re.search(r"^spread\s+([0-9.]+)\s+([0-9.]+)\s*$", text, re.M)
    control = re.search(r"^control - tiles\s+(\S+)\s+(\S+)", text, re.M)
    if not spread or not control:
        fail(f"{build}: the routed clock tree check has no spread or control line")
    return [float(value) for value in spread.groups()], [float(value) for value in control.groups()]


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines += [rule, ""]
    print("\n".join(lines))


def signed(value, digits=1):
    return f"{value:+.{digits}f}"


def hold_classes(build):
    classes = {}
    text = read(build / "whitby_tile" / "reports" / "6_final_hold_classes.txt")
    for line in text.splitlines()[1:]:
        # Columns stand two or more spaces apart; a class name may hold one.
        fields = re.split(r"\s{2,}", line.strip())
        if not line.strip() or fields[0] == "total":
            continue
        if len(fields) != 3 or not fields[2].isdigit():
            fail(f"{build}: unparsed hold class line: {line}")
        classes[f"tile, {fields[0]} to {fields[1]}"] = int(fields[2])
    text = read(build / "whitby_top" / "reports" / "6_final_hold_trace.tsv")
    for line in text.splitlines()[1:]:
        fields = line.split("\t")
        if fields[1] == "hold":
            key = f"top, {fields[7]}"
            classes[key] = classes.get(key, 0) + 1
    if not classes:
        fail(f"{build}: no hold buffer classes")
    for level in ("tile", "top"):
        classes[f"{level}, total"] = sum(count for key, count in classes.items() if key.startswith(level + ", "))
    return classes


def collect(build, power_folder=None):
    power_folder = power_folder or build / "tally"
    data = {"figures": {level: report(build, level) for level in LEVELS},
            "power": {level: [[section, name, cells, mw]
                              for (section, name), (cells, mw) in breakdown(power_folder, level).items()]
                      for level in LEVELS},
            "vt": {level: tally_vt(build, level) for level in LEVELS},
            "leakage": {level: leakage(build, level) for level in LEVELS},
            "clock_tree": clock_tree(build),
            "hold_classes": hold_classes(build)}
    return data


def main():
    parser = argparse.ArgumentParser()
    before = parser.add_mutually_exclusive_group(required=True)
    before.add_argument("--before", type=Path, help="build folder of the release before")
    before.add_argument("--before-snapshot", type=Path, help="snapshot of the release before")
    parser.add_argument("--after", required=True, type=Path, help="build folder of the new release")
    parser.add_argument("--before-power", type=Path, help="folder of the power breakdown before")
    parser.add_argument("--snapshot", type=Path, help="writes the new release's figures here")
    args = parser.parse_args()

    after = collect(args.after)
    if args.snapshot:
        args.snapshot.write_text(json.dumps(after, indent=1, sort_keys=True) + "\n")
    if args.before_snapshot:
        before = json.loads(read(args.before_snapshot))
    else:
        before = collect(args.before, args.before_power)
    sides = {"before": before, "after": after}

    figures = {(side, level): sides[side]["figures"][level] for side in sides for level in LEVELS}
    power = {(side, level): {(section, name): (cells, mw) for section, name, cells, mw in sides[side]["power"][level]}
             for side in sides for level in LEVELS}

    def pair(level, key, scale=1.0, digits=3):
        values = []
        for side in ("before", "after"):
            value = figures[(side, level)].get(key)
            values.append("not recorded" if value is None else f"{value * scale:.{digits}f}")
        return values

    # power
    rows = []
    for level, label in (("whitby_tile", "tile"), ("whitby_top", "slice")):
        rows.append([f"{label}, total"] + pair(level, "power_mw"))
        for key, name in (("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
                          ("combinational_power_mw", "combinational")):
            rows.append([f"{label}, {name}"] + pair(level, key))
    own = [f"{figures[(side, 'whitby_top')]['power_mw'] - figures[(side, 'whitby_top')]['macro_power_mw']:.3f}"
           for side in ("before", "after")]
    rows.append(["top's own cells"] + own)
    table("Power in mW at TT on the workload (sign-off's power report).",
          ["level and part", "before", "after"], rows)

    for level, label in (("whitby_tile", "tile"), ("whitby_top", "top's own cells")):
        names = [name for section, name in power[("after", level)] if section == "kind" and name != "physical"]
        rows = []
        for name in names:
            cells = [power[(side, level)].get(("kind", name), (0, 0.0)) for side in ("before", "after")]
            rows.append([name, cells[0][0], f"{cells[0][1]:.3f}", cells[1][0], f"{cells[1][1]:.3f}"])
        table(f"Power of the {label} by kind (power breakdown of the tally).",
              ["kind", "cells before", "mW before", "cells after", "mW after"], rows)

    rows = []
    for section, name in power[("after", "whitby_tile")]:
        if section != "unit":
            continue
        cells = [power[(side, "whitby_tile")].get(("unit", name), (0, 0.0)) for side in ("before", "after")]
        rows.append([name, f"{cells[0][1]:.3f}", f"{cells[1][1]:.3f}"])
    table("Power of the tile by unit in mW (power breakdown of the tally).", ["unit", "before", "after"], rows)

    # hold buffers
    names = sorted(set(before["hold_classes"]) | set(after["hold_classes"]))
    rows = [[name] + [str(sides[side]["hold_classes"][name]) if name in sides[side]["hold_classes"]
                      else "not recorded" for side in ("before", "after")] for name in names]
    table("Hold buffers by level and by the path class they serve (hold buffer classes of the final "
          "databases).", ["level and class", "before", "after"], rows)

    # timing
    rows = []
    for level, label in (("whitby_tile", "tile"), ("whitby_top", "top")):
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                values = []
                for side in ("before", "after"):
                    data = figures[(side, level)]
                    values += [signed(data[f"setup_slack_{mode}_{corner}_ns"] * 1000),
                               signed(data[f"hold_slack_{mode}_{corner}_ns"] * 1000)]
                rows.append([label, mode, corner] + values)
    table("Worst slack in ps by level, mode and corner (sign-off).",
          ["level", "mode", "corner", "setup before", "hold before", "setup after", "hold after"], rows)

    # cells, area, Vt, leakage, IR
    rows = []
    for level, label in (("whitby_tile", "tile"), ("whitby_top", "top")):
        for key, name, digits in (("synth_cells", "synthesized cells", 0), ("placed_cells", "placed cells", 0),
                                  ("registers", "registers", 0), ("cell_area_um2", "cell area (um2)", 1),
                                  ("die_width_um", "width (um)", 3), ("die_height_um", "height (um)", 3),
                                  ("die_area_um2", "outline area (um2)", 1), ("utilisation_pct", "utilization (%)", 1),
                                  ("ir_drop_pct", "static IR drop (%)", 2)):
            rows.append([label, name] + pair(level, key, digits=digits))
        shares = [sides[side]["vt"][level] for side in ("before", "after")]
        rows.append([label, "cells SLVT (%)", f"{shares[0][2]:.1f}", f"{shares[1][2]:.1f}"])
        rows.append([label, "cells RVT (%)", f"{shares[0][0]:.1f}", f"{shares[1][0]:.1f}"])
        values = [sides[side]["leakage"][level] for side in ("before", "after")]
        rows.append([label, "leakage at TT (uW, estimate)" if level == "whitby_tile" else "leakage at TT with tiles (uW)",
                     f"{values[0]:.1f}", f"{values[1]:.1f}"])
    table("Cells, area, Vt mix, leakage and IR drop (sign-off, tallies and project checks).",
          ["level", "figure", "before", "after"], rows)

    # clock tree
    trees = [sides[side]["clock_tree"] for side in ("before", "after")]
    rows = [["tile pin spread at SS", f"{trees[0][0][0]:.1f}", f"{trees[1][0][0]:.1f}"],
            ["tile pin spread at FF", f"{trees[0][0][1]:.1f}", f"{trees[1][0][1]:.1f}"],
            ["control region less tiles at SS", signed(trees[0][1][0]), signed(trees[1][1][0])],
            ["control region less tiles at FF", signed(trees[0][1][1]), signed(trees[1][1][1])]]
    table("Routed clock tree of the top before any ECO round in ps (clock tree check).",
          ["figure", "before", "after"], rows)


if __name__ == "__main__":
    main()
