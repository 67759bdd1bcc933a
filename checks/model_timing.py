#!/usr/bin/env python3
# ============================================================================
# model_timing.py : holds each level's timing model to its flat timing
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LEVELS = {"tile": "whitby_tile", "top": "whitby_top"}
# Port slacks as the session writes them, and the arc that each one reads
COLUMNS = ("slack_max_rise", "slack_max_fall", "slack_min_rise", "slack_min_fall")
KINDS = {("input", "max"): "setup", ("input", "min"): "hold",
         ("output", "max"): "clock-to-output late", ("output", "min"): "clock-to-output early"}
KIND_ORDER = ("setup", "hold", "clock-to-output late", "clock-to-output early")
CHECKS = (("max", "setup"), ("min", "hold"))


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model_timing")
    parser.add_argument("--tile-dir", default="build/whitby_tile", help="the tile's hand-off views")
    parser.add_argument("--top-dir", default="build/whitby_top", help="the top's hand-off views")
    parser.add_argument("--tile-liberty", help="prefix of PREFIX_CORNER.lib in place of the tile's own model")
    parser.add_argument("--top-liberty", help="prefix of PREFIX_CORNER.lib in place of the top's own model")
    parser.add_argument("--levels", nargs="+", default=["tile", "top"], choices=sorted(LEVELS))
    parser.add_argument("--parts", nargs="+", default=["model", "views"], choices=["model", "views"],
                        help="models against flat timing, SDC views against sign-off")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], help="corners of the models")
    parser.add_argument("--limit", type=float, default=2.0, help="ps by which a model may read better than flat")
    parser.add_argument("--signoff-dir", default="build/signoff", help="holds NAME/report.json of each level")
    parser.add_argument("--view-corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes of the SDC views")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="ps by which a view's worst slack may read better than sign-off's")
    parser.add_argument("--environment", action="append", default=[], metavar="LEVEL:CORNER=CLOCK/INPUT/LOAD",
                        help="also time LEVEL at CORNER with these port slews (ps) and output load (fF) in place "
                             "of the SDC's drivers and loads")
    parser.add_argument("--vts", default="R L SL")
    parser.add_argument("--package", default="rtl/whitby_pkg.sv")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    return parser.parse_args()


def tile_count(package):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+TILES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"MODEL FAIL: no TILES in {package}")
    return int(match.group(1))


# ---------------------------------------------------------------- constraints
# Every port delay of the hand-off SDC is set to 0 from the ideal edge of its
# own clock, without its reference pin, which the model does not contain.
# Clocks, uncertainty, derates, case analysis, drivers, loads and
# exceptions stay as the SDC gives them. current_design goes, since the
# model is read under a harness of another name.
def port_constraints(source, target, environment=None):
    """Writes the zero-delay copy of SDC source; returns a problem or None."""
    text = Path(source).read_text().replace("\\\n", " ")
    lines = []
    changed = 0
    for line in text.splitlines():
        if line.startswith("current_design"):
            continue
        if environment and re.match(r"^(set_driving_cell|set_load|set_input_transition)\b", line):
            continue
        match = re.match(r"^(set_(?:input|output)_delay)\s+(\S+)\s+(.*)$", line)
        if match:
            command, _, rest = match.groups()
            rest = re.sub(r"-reference_pin\s+\[get_pins\s+\{[^}]*\}\]\s*", "", rest)
            line = f"{command} 0.0 {rest}"
            changed += 1
        if re.search(r"\bget_(?:pins|cells|nets)\b", line):
            return f"{source} names an internal object, which a model cannot carry: {line[:200]}"
        lines.append(line)
    if not changed:
        return f"no port delay in {source}"
    if environment:
        clock, data, load = environment
        lines += ["set clock_ports {}", "foreach clock [all_clocks] {",
                  "  lappend clock_ports [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]", "}",
                  f"set_input_transition {data} [all_inputs]", f"set_input_transition {clock} $clock_ports",
                  f"set_load {load} [all_outputs]"]
    Path(target).write_text("\n".join(lines) + "\n")
    return None


# ---------------------------------------------------------------- harness
# A netlist that holds one instance of the model with every pin on a port
# of the same name, so that the SDC's port names apply unchanged.
def harness(liberty, level, target):
    """Writes LEVEL_harness from the model's pins; returns a problem or None."""
    text = Path(liberty).read_text()
    cell = re.search(r'cell\s*\(\s*"?' + re.escape(level) + r'"?\s*\)', text)
    if not cell:
        return f"no cell {level} in {liberty}"
    widths = {name: (int(high), int(low)) for name, high, low in re.findall(
        r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)\s*;', text)}
    ports = []
    for kind, name, body in re.findall(r'\b(bus|pin)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^{}]*)', text[cell.end():]):
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if kind == "pin" and "[" in name:
            continue
        if not direction or direction.group(1) not in ("input", "output"):
            return f"unparsed {kind} {name} in {liberty}"
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", body)
            if not bus_type or bus_type.group(1) not in widths:
                return f"bus {name} of {liberty} has no type with its bit range"
            high, low = widths[bus_type.group(1)]
            ports.append((name, direction.group(1), f"[{high}:{low}] "))
        else:
            ports.append((name, direction.group(1), ""))
    if not ports:
        return f"no pins on {level} in {liberty}"
    lines = [f"module {level}_harness ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    lines.append(f"  {level} u_model ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")
    return None


# ---------------------------------------------------------------- sessions
# A session is one level, corner, environment and view. For a model or
# flat session the environment "sdc" is the hand-off SDC's own drivers and
# loads, and the others set port slews and loads. For a view session it is
# the mode of the SDC view.
def run_session(arguments, session, files, threads, tiles):
    level, corner, environment_name, view = session
    folder = Path(arguments.out) / "_".join(session).replace("/", "-")
    folder.mkdir(parents=True, exist_ok=True)
    results = folder / "results.txt"
    if results.exists():
        results.unlink()
    environment = dict(os.environ, FLOW_DIR=arguments.flow_dir, VIEW=view, LEVEL=LEVELS[level], CORNER=corner,
                       REPORTS=str(folder), VTS=arguments.vts, TILES=str(tiles), TILE_LIBERTY="")
    if view == "model":
        environment.update(SDC=files[f"constraints {corner} {environment_name}"],
                           LIBERTY=files[f"Liberty {corner}"], HARNESS=files[f"harness {corner}"])
    elif view == "flat":
        environment.update(SDC=files[f"constraints {corner} {environment_name}"], SPEF=files[f"SPEF {corner}"],
                           NETLISTS=" ".join(files["netlists"]), TILE_SPEF=files.get(f"tile SPEF {corner}", ""))
    else:
        environment.update(SDC=files[f"view {environment_name} {corner}"], SPEF=files[f"SPEF {corner}"],
                           NETLISTS=" ".join(files["view netlists"]), TILE_SPEF="",
                           TILE_LIBERTY=files.get(f"tile Liberty {corner}", ""))
    command = ["sta", "-threads", str(threads), "-no_splash", "-exit", "checks/model_timing.tcl"]
    start = time.monotonic()
    with open(folder / "log.txt", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return session, f"timed out after {arguments.timeout} s", arguments.timeout
    seconds = time.monotonic() - start
    if status:
        return session, f"sta exited with {status} (see {folder}/log.txt)", seconds
    return session, None, seconds


def read_session(arguments, session):
    """Returns {port: (direction, slacks)}, {check: (slack, start, end)} and the problems of one session."""
    folder = Path(arguments.out) / "_".join(session).replace("/", "-")
    results = folder / "results.txt"
    problems = []
    ports = {}
    worst = {}
    done = False
    lines = results.read_text().splitlines() if results.exists() else []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "fail":
            problems.append(line[5:])
        elif words == ["done"]:
            done = True
        elif words[0] == "copies" and len(words) == 2:
            pass
        elif words[0] == "port" and len(words) == 7 and words[2] in ("input", "output"):
            try:
                slacks = tuple(None if word == "INF" else float(word) for word in words[3:])
            except ValueError:
                problems.append(f"unparsed line in {results}: {line}")
                continue
            ports[words[1]] = (words[2], slacks)
        elif words[0] == "worst" and len(words) == 5 and words[1] in ("max", "min"):
            try:
                worst[words[1]] = (float(words[2]), words[3], words[4])
            except ValueError:
                problems.append(f"unparsed line in {results}: {line}")
        else:
            problems.append(f"unparsed line in {results}: {line}")
    if not done:
        problems.append(f"session did not finish (see {folder}/log.txt)")
    return ports, worst, problems


def compare(model, flat, limit):
    """Returns the rows of every arc compared and the problems."""
    rows = []
    problems = []
    for port in sorted(set(model) | set(flat)):
        if port not in model or port not in flat:
            present, other = (model, "flat netlist") if port in model else (flat, "model")
            if any(slack is not None for slack in present[port][1]):
                problems.append(f"port {port} is timed but missing from the {other}")
            continue
        direction, model_slacks = model[port]
        if flat[port][0] != direction:
            problems.append(f"port {port} is an {direction} of the model and an {flat[port][0]} of the netlist")
            continue
        for column, model_slack, flat_slack in zip(COLUMNS, model_slacks, flat[port][1]):
            side, edge = column.split("_")[1:]
            kind = KINDS[(direction, side)]
            if model_slack is None and flat_slack is None:
                continue
            if model_slack is None:
                problems.append(f"{kind} of {port} ({edge}) is timed flat at {flat_slack:+.2f} ps "
                                f"but the model has no arc")
                continue
            if flat_slack is None:
                problems.append(f"{kind} of {port} ({edge}) has a model arc but no flat path")
                continue
            rows.append((kind, port, edge, model_slack, flat_slack, model_slack - flat_slack))
    for kind in KIND_ORDER:
        misses = sorted((row for row in rows if row[0] == kind and row[5] > limit), key=lambda row: -row[5])
        if misses:
            shown = ", ".join(f"{port} ({edge}) model {model_slack:+.2f} flat {flat_slack:+.2f}"
                              for _, port, edge, model_slack, flat_slack, _ in misses[:3])
            problems.append(f"{kind}: {len(misses)} arcs read more than {limit:.1f} ps better through the model "
                            f"than flat, worst {misses[0][5]:+.2f} ps: {shown}")
    return rows, problems


# ---------------------------------------------------------------- sign-off figures
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def signed_input(inputs, name, level_dir=None):
    """The hash that sign-off recorded for an input of this file name, or None."""
    for key, value in inputs.items():
        path = Path(key)
        if path.name == name and (level_dir is None or path.parent.name == level_dir):
            return value
    return None


def signoff_figures(report_path, name, files, arguments):
    """Returns {(mode, corner, check): slack in ps} from sign-off's report, and the problems."""
    problems = []
    try:
        report = json.loads(Path(report_path).read_text())
        figures, inputs = report["figures"], report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return {}, [f"{report_path} does not read as a sign-off report: {error}"]
    if report.get("name") != name:
        problems.append(f"{report_path} is sign-off's report of {report.get('name')}, not {name}")

    # The report must be of the layout whose views are timed, and at the top
    # of the tile models that the views are timed with.
    signed = signed_input(inputs, "6_final.odb", name)
    if signed is None:
        problems.append(f"{report_path} names no final database of {name}")
    elif signed != digest(files["layout"]):
        problems.append(f"{report_path} judged another layout than {files['layout']}")
    for corner in arguments.view_corners:
        key = f"tile Liberty {corner}"
        if key in files:
            signed = signed_input(inputs, Path(files[key]).name)
            if signed is None:
                problems.append(f"{report_path} names no tile model {Path(files[key]).name}")
            elif signed != digest(files[key]):
                problems.append(f"{report_path} timed the top with another tile model than {files[key]}")

    found = {}
    for mode in arguments.modes:
        for corner in arguments.view_corners:
            for check, word in CHECKS:
                figure = f"{word}_slack_{mode}_{corner}_ns"
                try:
                    found[(mode, corner, check)] = float(figures[figure]) * 1000.0
                except (KeyError, TypeError, ValueError):
                    problems.append(f"{report_path} has no figure {figure}")
    return found, problems


def reference_registers(path):
    """{clock: [register pins]} that the view's port delays count from."""
    found = {}
    pattern = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
    for line in Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match and match.group(2) not in found.setdefault(match.group(1), []):
            found[match.group(1)].append(match.group(2))
    return found


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    tiles = tile_count(arguments.package)

    # ---------------------------------------------------------------- inputs
    folders = {"tile": Path(arguments.tile_dir), "top": Path(arguments.top_dir)}
    liberty = {"tile": arguments.tile_liberty, "top": arguments.top_liberty}
    files = {}
    model = "model" in arguments.parts
    views = "views" in arguments.parts
    for level in arguments.levels:
        name = LEVELS[level]
        folder = folders[level]
        prefix = liberty[level] or str(folder / name)
        entry = {}
        if model:
            entry["netlists"] = [str(folder / f"{name}.v")]
            for corner in arguments.corners:
                entry[f"SDC func {corner}"] = str(folder / f"{name}_func_{corner}.sdc")
                entry[f"Liberty {corner}"] = f"{prefix}_{corner}.lib"
                entry[f"SPEF {corner}"] = str(folder / f"{name}_{corner}.spef")
            if level == "top":
                entry["netlists"].append(str(folders["tile"] / "whitby_tile.v"))
                for corner in arguments.corners:
                    entry[f"tile SPEF {corner}"] = str(folders["tile"] / f"whitby_tile_{corner}.spef")
        if views:
            entry["view netlists"] = [str(folder / f"{name}.v")]
            entry["layout"] = str(folder / "6_final.odb")
            entry["sign-off report"] = str(Path(arguments.signoff_dir) / name / "report.json")
            for corner in arguments.view_corners:
                entry[f"SPEF {corner}"] = str(folder / f"{name}_{corner}.spef")
                for mode in arguments.modes:
                    entry[f"view {mode} {corner}"] = str(folder / f"{name}_{mode}_{corner}.sdc")
                if level == "top":
                    entry[f"tile Liberty {corner}"] = str(folders["tile"] / f"whitby_tile_{corner}.lib")
        files[level] = entry
    missing = []
    for level, entry in files.items():
        for key, value in entry.items():
            for path in value if isinstance(value, list) else [value]:
                if not Path(path).is_file():
                    missing.append(f"{LEVELS[level]} {key} {path} is missing")
    for text in missing:
        print(f"MODEL FAIL: {text}")
    if missing:
        return 1

    # Environments by level and corner
    problems = []
    environments = {(level, corner): {"sdc": None} for level in arguments.levels for corner in arguments.corners}
    for entry in arguments.environment:
        match = re.match(r"^(tile|top):(\w+)=([0-9.]+)/([0-9.]+)/([0-9.]+)$", entry)
        if not match:
            problems.append(f"unparsed environment {entry}")
            continue
        level, corner = match.group(1), match.group(2)
        if (level, corner) in environments:
            values = tuple(float(value) for value in match.groups()[2:])
            environments[(level, corner)]["/".join(match.groups()[2:])] = values

    for level, entry in files.items():
        name = LEVELS[level]
        for corner in arguments.corners if model else []:
            for environment_name, values in environments[(level, corner)].items():
                target = out / f"{name}_{corner}_{environment_name.replace('/', '-')}.sdc"
                entry[f"constraints {corner} {environment_name}"] = str(target)
                problem = port_constraints(entry[f"SDC func {corner}"], target, values)
                if problem:
                    problems.append(problem)
            entry[f"harness {corner}"] = str(out / f"{name}_{corner}_harness.v")
            problem = harness(entry[f"Liberty {corner}"], name, entry[f"harness {corner}"])
            if problem:
                problems.append(problem)

    # Sign-off's figures of each level
    signoff = {}
    for level, entry in files.items() if views else []:
        signoff[level], found = signoff_figures(entry["sign-off report"], LEVELS[level], entry, arguments)
        problems += found
    for text in problems:
        print(f"MODEL FAIL: {text}")
    if problems:
        return 1

    # ---------------------------------------------------------------- sessions
    # The flat top sessions are the long ones, so they start first.
    sessions = []
    if model:
        sessions += [(level, corner, environment_name, view) for level in reversed(arguments.levels)
                     for corner in arguments.corners for environment_name in environments[(level, corner)]
                     for view in ("flat", "model")]
    if views:
        sessions += [(level, corner, mode, "view") for level in reversed(arguments.levels)
                     for corner in arguments.view_corners for mode in arguments.modes]
    parallel = max(1, min(arguments.sessions, len(sessions), arguments.threads))
    threads = max(1, arguments.threads // parallel)
    print(f"model timing: {len(sessions)} sessions, {parallel} at a time with {threads} threads each")
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(parallel) as pool:
        futures = [pool.submit(run_session, arguments, session, files[session[0]], threads, tiles)
                   for session in sessions]
        for future in concurrent.futures.as_completed(futures):
            session, problem, seconds = future.result()
            outcomes[session] = problem
            level, corner, environment_name, view = session
            print(f"  {LEVELS[level]} {corner} {environment_name} {view}: {problem or 'done'} ({seconds:.0f} s)",
                  flush=True)

    # ---------------------------------------------------------------- judgement
    table = []
    details = []
    for level in arguments.levels if model else []:
        name = LEVELS[level]
        for corner in arguments.corners:
            for environment_name in environments[(level, corner)]:
                label = f"{name} {corner} {environment_name}"
                found = {}
                failed = False
                for view in ("model", "flat"):
                    session = (level, corner, environment_name, view)
                    if outcomes[session]:
                        problems.append(f"{label} {view}: {outcomes[session]}")
                        failed = True
                    found[view], _, session_problems = read_session(arguments, session)
                    problems += [f"{label} {view}: {text}" for text in session_problems]
                    failed = failed or bool(session_problems)
                if failed:
                    continue
                rows, found_problems = compare(found["model"], found["flat"], arguments.limit)
                problems += [f"{label} {text}" for text in found_problems]
                for kind in KIND_ORDER:
                    selected = [row for row in rows if row[0] == kind]
                    if not selected:
                        problems.append(f"{label}: no {kind} arc compared")
                        continue
                    worst = max(selected, key=lambda row: row[5])
                    least = min(selected, key=lambda row: row[5])
                    table.append([name, corner, environment_name, kind, str(len(selected)), f"{worst[5]:+.2f}",
                                  f"{worst[1]} ({worst[2]})", f"{least[5]:+.2f}"])
                for kind, port, edge, model_slack, flat_slack, optimism in rows:
                    details.append(f"{name:11} {corner:3} {environment_name:12} {kind:21} {port:24} {edge:4} "
                                   f"{model_slack:+10.2f} {flat_slack:+10.2f} {optimism:+8.2f}")

    # SDC views against sign-off
    view_table = []
    registers = []
    for level in arguments.levels if views else []:
        name = LEVELS[level]
        for mode in arguments.modes:
            for corner in arguments.view_corners:
                label = f"{name} {corner} {mode}"
                session = (level, corner, mode, "view")
                if outcomes[session]:
                    problems.append(f"{label} view: {outcomes[session]}")
                    continue
                _, worst, session_problems = read_session(arguments, session)
                problems += [f"{label} view: {text}" for text in session_problems]
                if session_problems:
                    continue
                row = [name, mode, corner]
                for check, word in CHECKS:
                    if check not in worst:
                        problems.append(f"{label} view: no worst {word} slack")
                        row += ["-", "-", "-"]
                        continue
                    slack, start, end = worst[check]
                    signed = signoff[level][(mode, corner, check)]
                    better = slack - signed
                    row += [f"{slack:+.3f}", f"{signed:+.3f}", f"{better:+.3f}"]
                    if better > arguments.tolerance:
                        problems.append(f"{label} {word}: the view reads {slack:+.2f} ps ({start} -> {end}), "
                                        f"{better:.2f} ps better than sign-off's {signed:+.2f} ps "
                                        f"(tolerance {arguments.tolerance:.2f} ps)")
                view_table.append(row)
                references = reference_registers(files[level][f"view {mode} {corner}"])
                registers.append(f"  {label}: " + ("; ".join(f"{clock} {', '.join(pins)}" for clock, pins in
                                                             sorted(references.items())) or "none"))

    def layout(header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        found = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
                 for row in [header] + rows]
        found.insert(1, "  ".join("-" * width for width in widths))
        return found

    lines = []
    if model:
        lines += layout(["level", "corner", "ports", "arc", "arcs", "worst", "at", "least"], table)
        lines.append("")
        lines.append("Each arc is a port's slack read through the model less the same slack read on the netlist")
        lines.append("with its SPEF, in ps, both with the level's hand-off SDC and every port delay at 0 from the")
        lines.append(f"ideal clock edge. worst is the most optimistic (limit +{arguments.limit:.1f}), least the most")
        lines.append("pessimistic. setup and hold are read at the inputs, clock-to-output late and early at the")
        lines.append("outputs. ports sdc keeps the SDC's drivers and loads; CLOCK/INPUT/LOAD sets the clock and")
        lines.append("input slews in ps and the output load in fF instead.")
        lines.append(f"Every arc: {out}/arcs.txt")
        (out / "arcs.txt").write_text("\n".join(details) + "\n")
    if views:
        if lines:
            lines.append("")
        lines += layout(["level", "mode", "corner", "setup", "sign-off", "better", "hold", "sign-off", "better"],
                        view_table)
        lines.append("")
        lines.append("Worst setup and hold slack in ps of each level's netlist with the SPEF and the SDC view of")
        lines.append("each mode and corner, the top with the tiles by their models, against sign-off's figures")
        lines.append(f"({arguments.signoff_dir}/NAME/report.json). better is the view less sign-off, and a view may")
        lines.append(f"read at most {arguments.tolerance:.2f} ps better. The views count their port budgets from:")
        lines += registers
    summary = "\n".join(lines)
    (out / "summary.txt").write_text(summary + "\n")
    print(summary)

    for text in problems:
        print(f"MODEL FAIL: {text}")
    if problems:
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
