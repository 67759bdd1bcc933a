#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by kind, register and unit
# ============================================================================

import argparse
import collections
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from tally import table

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

KINDS = (("register", "registers"), ("clock", "clock buffers and gates"), ("repeater", "repeater and slew buffers"),
         ("port", "port buffers"), ("hold", "hold buffers"), ("logic", "other logic"),
         ("physical", "physical cells"), ("macro", "macros"))
FLOW_KINDS = ("clock", "repeater", "port", "hold")
FLOW_LABELS = {"clock": "clock tree buffers (flow)", "repeater": "repeater and slew buffers (flow)",
               "port": "port buffers (flow)", "hold": "hold buffers (flow)", "physical": "physical cells"}

# Kind by instance name, and the cells that each name may carry. The top's
# trunk and control branch (clock_*, clock_control_*), its delay and port
# register buffers (clock_delay_*, port_clock_*, port_register_clock_*),
# its strip repeaters (*_repeater_*) and scan output buffers come from the
# flow's own scripts, the rest from the tree builder, repair and yosys.
NAMES = (
    ("register", r"\$_[A-Z0-9_]+$", r"^(DFF|SDF)"),
    ("clock", r"^(clkbuf_\S+|clkload\d+|delaybuf_\S+)$", r"^(BUF|HB|INV|CKINVDC)"),
    ("clock", r"^(clock_\d+_\d+|clock_control_\d+|clock_delay_\d+|port_clock_\d+_\d+|port_register_clock_\d+_\d+)$",
     r"^BUF"),
    ("clock", r"\.u_icg$", r"^ICG"),
    ("repeater", r"^((load_slew|wire|rebuffer|split|place)\d+|\w+_repeater_\d+)$", r"^(BUF|INV)"),
    ("port", r"^((input|output)\d+|scan_out\d+_buffer)$", r"^BUF"),
    ("hold", r"^hold\d+$", r"^BUF"),
    ("logic", r"^_\d+_$", r"^(?!DFF|SDF|ICG|TAPCELL|FILLER|DECAP)"),
    ("physical", r"^(FILLER_|DECAP_|TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)", r"^(TAPCELL|FILLER|DECAP)"),
)
UNATTRIBUTED = "unattributed"
GROUP_SHARE = 0.1


class BreakdownError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--rtl", required=True, help="the level's top RTL file")
    parser.add_argument("--package", default="rtl/whitby_pkg.sv")
    parser.add_argument("--macro", action="append", default=[], help="sign-off folder of a macro's own level")
    parser.add_argument("--out", required=True, help="writes OUT.txt and OUT.tsv")
    return parser.parse_args()


# ---------------------------------------------------------------- power table
def read_power(path):
    """Instance rows of a sign-off power table, in W."""
    if not path.is_file():
        raise BreakdownError(f"power table {path} is missing")
    rows = {}
    lines = path.read_text().split("\n")
    if lines[0].split("\t") != HEADER:
        raise BreakdownError(f"{path} does not start with the header {' '.join(HEADER)}")
    if lines[-1] != "":
        raise BreakdownError(f"{path} ends in a cut line: {lines[-1][:80]}")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise BreakdownError(f"unparsed line {number} of {path}: {line[:80]}") from None
        # The parts are summed in single precision, so they agree to about 1e-7.
        if min(internal, switching, leakage, total) < 0 or abs(internal + switching + leakage - total) > 1e-6 * total:
            raise BreakdownError(f"line {number} of {path}: total_w is not the sum of its parts")
        if fields[0] in rows:
            raise BreakdownError(f"instance {fields[0]} is listed twice in {path}")
        rows[fields[0]] = (fields[1], total)
    if not rows:
        raise BreakdownError(f"{path} lists no instance")
    return rows


def kind_of(name, cell, macros):
    if cell in macros:
        return "macro"
    found = [(kind, cells) for kind, pattern, cells in NAMES if re.search(pattern, name)]
    if len(found) != 1:
        raise BreakdownError(f"instance {name} ({cell}) matches {len(found)} kinds")
    kind, cells = found[0]
    if not re.match(cells, cell):
        raise BreakdownError(f"instance {name} is named as {kind} but is a {cell}")
    return kind


def register_group(name):
    base = re.sub(r"\[\d+\]$", "", re.sub(r"\$_[A-Z0-9_]+$", "", name))
    return re.sub(r"\[\d+\]", "[*]", base)


# ---------------------------------------------------------------- RTL units
def strip_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def evaluate(expression, values):
    expression = expression.replace("$clog2", "clog2")
    if not re.fullmatch(r"[\w\s+\-*/()]*", expression):
        raise BreakdownError(f"unread RTL expression {expression}")
    return int(eval(expression, {"__builtins__": {}, "clog2": lambda x: (x - 1).bit_length()}, values))


def declarations(text, values):
    """Width and outer element count of each logic declared in a module."""
    found = {}
    pattern = r"^\s*(?:input\s+|output\s+)?logic\s*((?:\[[^\]]*\]\s*)*)(\w+)"
    for dims, name in re.findall(pattern, text, re.M):
        counts = [abs(evaluate(high, values) - evaluate(low, values)) + 1
                  for high, low in re.findall(r"\[([^:\]]+):([^\]]+)\]", dims)]
        bits = 1
        for count in counts:
            bits *= count
        found[name] = (bits, counts[0] if counts else 1)
    return found


def rtl_units(rtl, package):
    """The level's unit instances in RTL order, and the bits that each drives at the level."""
    values = {}
    for path in (package, rtl):
        if not path.is_file():
            raise BreakdownError(f"RTL {path} is missing")
        text = strip_comments(path.read_text())
        for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
            values[name] = evaluate(expression, values)
    text = strip_comments(rtl.read_text())
    nets = declarations(text, values)

    loops = [(match.span(), match.group(1), evaluate(match.group(2), values), evaluate(match.group(3), values),
              match.group(4))
             for match in re.finditer(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*(\w+)\s*;\s*\1\s*<\s*(\w+)\s*;[^)]*\)"
                                      r"\s*begin\s*:\s*(\w+)(.*?)\bend\b", text, re.S)]
    units, drives = [], collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\);", text, re.S | re.M):
        module, instance, body = match.groups()
        source = rtl.parent / f"{module}.sv"
        if not source.is_file():
            raise BreakdownError(f"RTL {source} of {instance} is missing")
        outputs = set(re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", strip_comments(source.read_text()),
                                 re.M))
        loop = [entry for entry in loops if entry[0][0] < match.start() < entry[0][1]]
        steps = [(None, None)]
        if loop:
            _, variable, first, last, label = loop[0]
            steps = [(variable, index) for index in range(first, last)]
        for variable, index in steps:
            unit = instance if variable is None else f"{label}[{index}].{instance}"
            units.append(unit)
            scope = dict(values, **({variable: index} if variable else {}))
            for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                if port not in outputs:
                    continue
                reference = re.fullmatch(r"\s*(\w+)\s*(?:\[(.+)\])?\s*", expression)
                if not reference or reference.group(1) not in nets:
                    raise BreakdownError(f"unread connection .{port}({expression.strip()}) of {unit}")
                net, select = reference.groups()
                bits, outer = nets[net]
                if select is None:
                    low, high = 0, bits
                elif "+:" in select:
                    base, width = select.split("+:")
                    low = evaluate(base, scope)
                    high = low + evaluate(width, scope)
                else:
                    width = bits // outer
                    low = evaluate(select, scope) * width
                    high = low + width
                drives[net].append((low, high, unit))
    for left, right in re.findall(r"^\s*assign\s+(\w+)\s*=\s*(\w+)\s*;", text, re.M):
        if right in drives and left not in drives:
            drives[left] = drives[right]
    if not units:
        raise BreakdownError(f"no unit instance in {rtl}")
    return units, drives


def named_unit(name, units, drives):
    """A register's or gate's unit by its name: the unit it lies in, or the unit that drives the net it is named
    after."""
    for unit in units:
        if name.startswith(unit + "."):
            return unit, "name"
    base = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    reference = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", base)
    if reference:
        bit = int(reference.group(2) or 0)
        for low, high, unit in drives.get(reference.group(1), []):
            if low <= bit < high:
                return unit, "port net"
    return None, None


# ---------------------------------------------------------------- connectivity
def macro_module(name, directions, ranges):
    """A macro as one pin cell per port bit, so that its pins end and start paths."""
    module = netlist.Module(name)
    for port, direction in directions.items():
        module.port_order.append(port)
        module.directions[port] = direction
        bits = [("net", port)]
        if port in ranges:
            module.ranges[port] = ranges[port]
            bits = [("bit", port, index) for index in range(min(ranges[port]), max(ranges[port]) + 1)]
        for bit in bits:
            pin = "A" if direction == "input" else "Y"
            label = port if bit[0] == "net" else f"{port}[{bit[2]}]"
            module.instances.append(netlist.Instance(f"MACRO_{direction.upper()}", label, {pin: [bit]}))
    return module


class Tracer:
    """Units of cells by the registers they feed, or failing that by the cells that drive them."""

    def __init__(self, flat, stops):
        self.flat = flat
        self.stops = stops
        self.ends = {}
        self.reached = {}
        self.inputs = {}
        self.outputs = {}
        for path, (master, pins) in flat.cells.items():
            directions = flat.cell_pins[netlist.base_cell(master)]
            self.outputs[path] = [net for pin, net in pins.items() if directions[pin] == "output"]
            self.inputs[path] = [net for pin, net in pins.items() if directions[pin] != "output"]

    def endpoints(self, path):
        if path in self.ends:
            if self.ends[path] is None:
                raise BreakdownError(f"combinational loop through {path}")
            return self.ends[path]
        self.ends[path] = None
        found = set()
        for net in self.outputs[path]:
            for load, _ in self.flat.loads.get(net, []):
                if load == "port":
                    continue
                if load in self.stops:
                    found.add(load)
                else:
                    found |= self.endpoints(load)
        self.ends[path] = frozenset(found)
        return self.ends[path]

    def unit(self, path):
        """(unit or None, reason)."""
        if path in self.stops:
            return self.stops[path], "named"
        if path in self.reached:
            return self.reached[path] or (None, "loop")
        self.reached[path] = None
        ends = self.endpoints(path)
        if ends:
            votes = collections.Counter(self.stops[end] for end in ends)
            reason = "feeds several units"
        else:
            votes = collections.Counter()
            for net in self.inputs[path]:
                for driver, _ in self.flat.drivers.get(net, []):
                    if driver != "port":
                        votes[self.unit(driver)[0]] += 1
            reason = "feeds no register"
        unit, count = votes.most_common(1)[0] if votes else (None, 0)
        result = (unit, "fed registers" if ends else "driver") if unit and 2 * count > sum(votes.values()) \
            else (None, reason)
        self.reached[path] = result
        return result


# ---------------------------------------------------------------- report
def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def share(watts, total):
    return f"{100.0 * watts / total:.1f}%" if total else "-"


def check_sum(label, rows, cells, watts, against):
    """A table's rows must add up to the whole, to the printed digit and to the cell."""
    summed = sum(entry[1] for entry in rows.values())
    counted = sum(entry[0] for entry in rows.values())
    if milliwatts(summed) != milliwatts(watts) or counted != cells:
        raise BreakdownError(f"{label} sum to {milliwatts(summed)} mW in {counted} cells, {against} to "
                             f"{milliwatts(watts)} mW in {cells}")


def main():
    arguments = parse_arguments()
    folder = Path(arguments.signoff)
    table_path = folder / "power/instances.tsv"
    netlist_path = folder / "layout/final.v"
    power = read_power(table_path)
    if not netlist_path.is_file():
        raise BreakdownError(f"netlist {netlist_path} is missing")

    # ------------------------------------------------------------ macros
    macros = {}
    for macro_folder in map(Path, arguments.macro):
        macro_netlist = macro_folder / "layout/final.v"
        macro_table = macro_folder / "power/instances.tsv"
        macro_power = read_power(macro_table)
        if not macro_netlist.is_file():
            raise BreakdownError(f"netlist {macro_netlist} is missing")
        for name, module in netlist.read_modules([str(macro_netlist)]).items():
            macros[name] = (macro_module(name, module.directions, module.ranges),
                            sum(watts for _, watts in macro_power.values()), macro_table)

    # ------------------------------------------------------------ kinds
    kinds = {name: kind_of(name, cell, macros) for name, (cell, _) in power.items()}
    totals = sum(watts for _, watts in power.values())
    by_kind = {kind: [0, 0.0] for kind, _ in KINDS}
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, (_, watts) in power.items():
        by_kind[kinds[name]][0] += 1
        by_kind[kinds[name]][1] += watts
        if kinds[name] == "register":
            groups[register_group(name)][0] += 1
            groups[register_group(name)][1] += watts
    check_sum("the kinds", by_kind, len(power), totals, "the power table")
    check_sum("the register groups", groups, *by_kind["register"], "the registers")

    # ------------------------------------------------------------ netlist
    modules = netlist.read_modules([str(netlist_path)])
    tops = [name for name in modules if name not in macros]
    if len(tops) != 1:
        raise BreakdownError(f"{netlist_path} holds {len(tops)} modules")
    design = tops[0]
    pins = dict(netlist.read_cell_pins(), MACRO_INPUT={"A": "input"}, MACRO_OUTPUT={"Y": "output"})
    for name, (module, _, _) in macros.items():
        modules[name] = module
    flat = netlist.Flat(modules, design, pins)
    macro_pins = collections.defaultdict(list)
    for path in flat.cells:
        owner, slash, _ = path.partition("/")
        if slash:
            macro_pins[owner].append(path)
    cells = {path for path in flat.cells if "/" not in path}
    listed = {name for name, kind in kinds.items() if kind not in ("physical", "macro")}
    unmatched = sorted(cells ^ listed) + sorted(name for name, kind in kinds.items()
                                                if kind == "macro" and name not in macro_pins)
    if unmatched:
        raise BreakdownError(f"{len(unmatched)} instances are not both in the power table and in the netlist, "
                             f"such as {unmatched[0]}")

    # ------------------------------------------------------------ units
    rtl = Path(arguments.rtl)
    if rtl.stem != design:
        raise BreakdownError(f"{rtl} is not the RTL of {design}")
    units, drives = rtl_units(rtl, Path(arguments.package))
    collapse = {unit: re.sub(r"\[\d+\]", "[*]", unit) for unit in units if unit in macro_pins}
    order = list(dict.fromkeys(collapse.get(unit, unit) for unit in units))
    stops, named = {}, {}
    for name, kind in kinds.items():
        if kind == "macro":
            for path in macro_pins[name]:
                stops[path] = collapse.get(name, name)
            named[name] = (collapse.get(name, name), "name")
        elif kind == "register" or (kind == "clock" and power[name][0].startswith("ICG")):
            unit, how = named_unit(name, units, drives)
            named[name] = (unit, how)
            stops[name] = unit
    tracer = Tracer(flat, stops)

    first = {unit: [0, 0.0, 0, 0.0] for unit in order + list(FLOW_KINDS) + ["physical", UNATTRIBUTED]}
    second = {unit: [0, 0.0, 0, {kind: 0.0 for kind in FLOW_KINDS}] for unit in order + ["physical", UNATTRIBUTED]}
    traced = collections.Counter()
    left = collections.defaultdict(lambda: [0, 0.0])
    for name, (_, watts) in power.items():
        kind = kinds[name]
        if kind == "physical":
            unit, how = "physical", "name"
        elif name in named:
            unit, how = named[name]
            how = how or "no unit in its name"
        else:
            unit, how = tracer.unit(name)
        target = unit or UNATTRIBUTED
        if kind in FLOW_KINDS and name not in named:
            first[kind][0] += 1
            first[kind][1] += watts
            second[target][2] += 1
            second[target][3][kind] += watts
        else:
            column = 0 if name in named or kind == "physical" else 2
            first[target][column] += 1
            first[target][column + 1] += watts
        if kind == "logic":
            traced[("cells", how if unit else "none")] += 1
            traced[("watts", how if unit else "none")] += watts
        second[target][0] += 1
        second[target][1] += watts
        if not unit:
            left[(kind, how)][0] += 1
            left[(kind, how)][1] += watts
    check_sum("the units", {unit: [entry[0] + entry[2], entry[1] + entry[3]] for unit, entry in first.items()},
              len(power), totals, "the power table")
    check_sum("the units served", second, len(power), totals, "the power table")

    # ------------------------------------------------------------ text
    def label(kind):
        return dict(KINDS)[kind]

    lines = [f"Power of {design} at TT on the workload, one row per instance in sign-off's power table,",
             "summed by kind and by unit. Shares are of the table's sum.", "",
             f"{'power table':12} {table_path}", f"{'netlist':12} {netlist_path}", f"{'RTL':12} {rtl}"]
    lines += [f"{'macro table':12} {macro_table}" for _, _, macro_table in macros.values()] + [""]
    rows = [[label(kind), count, milliwatts(watts), share(watts, totals)] for kind, (count, watts) in by_kind.items()
            if count or kind != "macro"]
    rows.append(["total", len(power), milliwatts(totals), share(totals, totals)])
    lines += table(["kind", "cells", "mW", "share"], rows)
    for name, (_, macro_watts, _) in macros.items():
        count = by_kind["macro"][0]
        lines += ["", f"The table gives each of the {count} {name} macros 0 W. Sign-off adds the sum of the macro's",
                  f"own table, {milliwatts(macro_watts)} mW a macro, so the macros draw "
                  f"{milliwatts(count * macro_watts)} mW and the level {milliwatts(totals + count * macro_watts)} mW."]

    lines += ["", f"Registers are grouped by their RTL name, bit and loop indices dropped. Groups under "
                  f"{GROUP_SHARE:g}% of the", "level share one row.", ""]
    rows, rest = [], [0, 0, 0.0]
    for group, (count, watts) in sorted(groups.items(), key=lambda item: (-item[1][1], item[0])):
        if watts >= GROUP_SHARE / 100.0 * totals:
            rows.append([group, count, milliwatts(watts), share(watts, totals)])
        else:
            rest = [rest[0] + 1, rest[1] + count, rest[2] + watts]
    if rest[0]:
        rows.append([f"{rest[0]} smaller groups", rest[1], milliwatts(rest[2]), share(rest[2], totals)])
    rows.append(["all registers", by_kind["register"][0], milliwatts(by_kind["register"][1]),
                 share(by_kind["register"][1], totals)])
    lines += table(["register group", "flops", "mW", "share"], rows)

    lines += ["", "Registers and clock gates belong to the unit in their name, or to the unit that drives the net",
              "they are named after. Synthesized cells (_N_) are traced forward through logic and buffers to",
              "the registers, gates and macro pins they feed, and take the unit of more than half of them, so",
              "logic at a unit's outputs counts in the unit that registers it. A cell that feeds no register",
              "takes the unit of its drivers. Cells inserted by the flow stand on rows of their own.", ""]
    rows = []
    for unit, (count, watts, traced_count, traced_watts) in first.items():
        if count + traced_count == 0 and unit in FLOW_KINDS + ("physical", UNATTRIBUTED):
            continue
        split = [count, milliwatts(watts), traced_count, milliwatts(traced_watts)]
        rows.append([FLOW_LABELS.get(unit, unit), count + traced_count, milliwatts(watts + traced_watts),
                     share(watts + traced_watts, totals)] + (["", "", "", ""] if unit in FLOW_LABELS else split))
    rows.append(["total", len(power), milliwatts(totals), share(totals, totals), "", "", "", ""])
    lines += table(["unit", "cells", "mW", "share", "named", "named mW", "traced", "traced mW"], rows)
    logic_count, logic_watts = by_kind["logic"]
    done_count = traced[("cells", "fed registers")] + traced[("cells", "driver")]
    done_watts = traced[("watts", "fed registers")] + traced[("watts", "driver")]
    lines += ["", f"Of {logic_count} synthesized cells ({milliwatts(logic_watts)} mW), {done_count} "
                  f"({milliwatts(done_watts)} mW) were traced to a unit,",
              f"{traced[('cells', 'driver')]} of them by their drivers, and {traced[('cells', 'none')]} "
              f"({milliwatts(traced[('watts', 'none')])} mW) stay unattributed."]

    lines += ["", "Below, the flow's clock, repeater, port and hold buffers take the unit of the registers they",
              "serve, by the same tracing. The last columns give the flow's buffers alone, by kind.", ""]
    rows = []
    for unit, (count, watts, flow_count, flow_watts) in second.items():
        if count == 0 and unit in ("physical", UNATTRIBUTED):
            continue
        rows.append([FLOW_LABELS.get(unit, unit), count, milliwatts(watts), share(watts, totals), flow_count]
                    + [milliwatts(flow_watts[kind]) for kind in FLOW_KINDS])
    rows.append(["total", len(power), milliwatts(totals), share(totals, totals), "", "", "", "", ""])
    lines += table(["unit served", "cells", "mW", "share", "flow cells"] + [f"{kind} mW" for kind in FLOW_KINDS], rows)

    if left:
        lines += ["", "The unattributed cells are below by kind and cause. A cell that feeds several units has none",
                  "holding more than half of the registers it feeds. One that feeds no register has no unit",
                  "holding more than half of its drivers.", ""]
        rows = [[label(kind), how, count, milliwatts(watts)]
                for (kind, how), (count, watts) in sorted(left.items(), key=lambda item: -item[1][1])]
        lines += table(["kind", "cause", "cells", "mW"], rows)

    # ------------------------------------------------------------ files
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    records = [["section", "name", "cells", "mw"]]
    records += [["kind", kind, count, milliwatts(watts)] for kind, (count, watts) in by_kind.items()]
    records += [["register", group, count, milliwatts(watts)] for group, (count, watts) in groups.items()]
    records += [["unit", unit, entry[0] + entry[2], milliwatts(entry[1] + entry[3])] for unit, entry in first.items()]
    records += [["served", unit, entry[0], milliwatts(entry[1])] for unit, entry in second.items()]
    records += [["macro", name, by_kind["macro"][0], milliwatts(by_kind["macro"][0] * watts)]
                for name, (_, watts, _) in macros.items()]
    Path(f"{out}.tsv").write_text("".join("\t".join(map(str, record)) + "\n" for record in records))
    Path(f"{out}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"POWER BREAKDOWN DONE: {out}.txt, {totals * 1e3:.3f} mW in {len(power)} instances")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        sys.exit(main())
    except (BreakdownError, netlist.NetlistError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        sys.exit(1)
