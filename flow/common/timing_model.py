#!/usr/bin/env python3
# ============================================================================
# timing_model.py : writes a level's Liberty model from measured port timing
# ============================================================================

# write_timing_model sets the SDC's derates aside, takes the internal clock
# tree from an ideal edge at the clock port and writes one clock-to-output
# table from the latest path. Read at the top, its checks came out about
# 21 ps better for hold than flat timing. This script keeps the model's
# pins, capacitance, bus types and clock tree latency, and writes every
# check and clock-to-output arc from the slacks that timing_model.tcl
# measured on the netlist with its SPEF:
#   setup and hold with the derates, as tables over the clock pin's and the
#   data pin's slew, since the user does not derate a check arc, and a
#   reset's setup from its set_max_delay bound instead of the period;
#   clock to output without the derates, as tables over the clock pin's
#   slew and the load, since the user derates a delay arc as its own cells;
#   a capacitance range on each input from its pins alone to pins and wire,
#   since the lumped wire slows a driver outside more than the wire's
#   resistance lets it flat;
#   no capacitance on the outputs, whose tables count the external load
#   alone;
#   a second clock-to-output group from the earliest path, which the user
#   reads for hold. OpenSTA merges two groups of one arc unless they differ
#   in a condition, so the early one carries sdf_cond "early", which no
#   timing command reads.

import argparse
import re
import sys
from pathlib import Path

CHECK_TEMPLATE = "port_check"
DELAY_TEMPLATE = "port_delay"


def fail(reason):
    print(f"TIMING MODEL FAIL: {reason}")
    sys.exit(1)


# ---------------------------------------------------------------- Liberty text
class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def name(self):
        return self.head.split("(")[0].strip()

    def argument(self):
        match = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", self.head)
        return match.group(1) if match else ""

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name() == name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(rf"{name}\s*:\s*\"?([^\";]*)\"?\s*;?$", item)
                if match:
                    return match.group(1).strip()
        return None


def parse(text):
    root = Group("")
    stack = [root]
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line.endswith("{"):
            group = Group(line[:-1].strip())
            stack[-1].items.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                fail(f"unbalanced brace at line {number} of the raw model")
            stack.pop()
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        fail("the raw model ends inside a group")
    return root


def write(group, depth=0):
    lines = []
    for item in group.items:
        if isinstance(item, Group):
            lines.append("  " * depth + item.head + " {")
            lines += write(item, depth + 1)
            lines.append("  " * depth + "}")
        else:
            lines.append("  " * depth + item.replace("\n", "\n" + "  " * (depth + 3)))
    return lines


def table(kind, template, rows, columns, values):
    group = Group(f"{kind}({template})")
    group.items.append(f'index_1("{", ".join(f"{value:g}" for value in rows)}");')
    group.items.append(f'index_2("{", ".join(f"{value:g}" for value in columns)}");')
    text = ", \\\n".join('"' + ", ".join(f"{value:.4f}" for value in row) + '"' for row in values)
    group.items.append(f"values({text});")
    return group


# ---------------------------------------------------------------- measures
def read_measures(path):
    clocks, inputs, outputs, capacitance, bounds, port_clocks = {}, {}, {}, {}, {}, {}
    done = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "clock" and len(words) == 4:
            clocks[words[2]] = (words[1], float(words[3]))
        elif words[0] == "input" and len(words) == 8:
            inputs[(words[3], float(words[1]), float(words[2]))] = words[4:8]
        elif words[0] == "output" and len(words) == 12:
            outputs[(words[3], float(words[1]), float(words[2]))] = words[4:12]
        elif words[0] == "port_clock" and len(words) == 3:
            port_clocks[words[1]] = words[2]
        elif words[0] == "bound" and len(words) == 3:
            bounds[words[1]] = float(words[2])
        elif words[0] == "capacitance" and len(words) == 3:
            capacitance[words[1]] = float(words[2])
        elif words == ["done"]:
            done = True
        else:
            fail(f"unparsed line in {path}: {line}")
    if not done:
        fail(f"{path} ends before its last sweep")
    return clocks, inputs, outputs, capacitance, bounds, port_clocks


def grid(measures, port, first, second, column, transform):
    """Returns the table of one column over both sweeps, or None where a value is unconstrained."""
    values = []
    for a in first:
        row = []
        for b in second:
            key = (port, a, b)
            if key not in measures:
                fail(f"no measure of {port} at {a:g} and {b:g}")
            word = measures[key][column]
            if word == "INF":
                return None
            row.append(transform(float(word)))
        values.append(row)
    return values


# ---------------------------------------------------------------- model
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="the model written by write_timing_model")
    parser.add_argument("--measures", required=True)
    parser.add_argument("--clock-slews", required=True, help="ps")
    parser.add_argument("--input-slews", required=True, help="ps")
    parser.add_argument("--loads", required=True, help="fF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    clock_slews = [float(value) for value in arguments.clock_slews.split()]
    input_slews = [float(value) for value in arguments.input_slews.split()]
    loads = [float(value) for value in arguments.loads.split()]

    root = parse(Path(arguments.raw).read_text())
    libraries = root.groups("library")
    if len(libraries) != 1:
        fail(f"{arguments.raw} holds {len(libraries)} libraries")
    library = libraries[0]
    if library.attribute("time_unit") != "1ps" or "capacitive_load_unit (1,fF);" not in library.items:
        fail(f"{arguments.raw} is not in ps and fF")
    cells = library.groups("cell")
    if len(cells) != 1:
        fail(f"{arguments.raw} holds {len(cells)} cells")
    clocks, inputs, outputs, capacitance, bounds, port_clocks = read_measures(arguments.measures)

    # Templates of the new tables, after the raw model's own
    check = Group(f"lu_table_template({CHECK_TEMPLATE})")
    check.items += ["variable_1 : related_pin_transition;", "variable_2 : constrained_pin_transition;"]
    delay = Group(f"lu_table_template({DELAY_TEMPLATE})")
    delay.items += ["variable_1 : input_net_transition;", "variable_2 : total_output_net_capacitance;"]
    for template, rows, columns in ((check, clock_slews, input_slews), (delay, clock_slews, loads)):
        template.items.append(f'index_1("{", ".join(f"{value:g}" for value in rows)}");')
        template.items.append(f'index_2("{", ".join(f"{value:g}" for value in columns)}");')
    position = max(index for index, item in enumerate(library.items)
                   if isinstance(item, Group) and item.name() == "lu_table_template")
    library.items[position + 1:position + 1] = [check, delay]

    pins = []
    for item in cells[0].groups():
        if item.name() == "pin":
            pins.append(item)
        elif item.name() == "bus":
            pins += item.groups("pin")
    kept = []
    written = {"input": set(), "output": set()}
    for pin in pins:
        port = pin.argument()
        if port in capacitance:
            lumped = pin.attribute("capacitance")
            if lumped is None:
                fail(f"input {port} has no capacitance in the raw model")
            low = min(capacitance[port], float(lumped))
            position = next(index for index, item in enumerate(pin.items)
                            if isinstance(item, str) and item.startswith("capacitance"))
            pin.items[position + 1:position + 1] = [f"rise_capacitance_range ({low:.4f}, {float(lumped):.4f});",
                                                    f"fall_capacitance_range ({low:.4f}, {float(lumped):.4f});"]
        if pin.attribute("direction") == "output":
            pin.items = ["capacitance : 0;" if isinstance(item, str) and item.startswith("capacitance")
                         else item for item in pin.items]
        new_items = []
        for item in pin.items:
            if not isinstance(item, Group) or item.name() != "timing":
                new_items.append(item)
                continue
            kind = item.attribute("timing_type")
            related = item.attribute("related_pin")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                new_items.append(item)
                continue
            if related not in clocks:
                fail(f"{port} has a {kind} arc from {related}, which is no clock")
            clock, period = clocks[related]
            if kind in ("setup_rising", "hold_rising"):
                if port_clocks.get(port, clock) != clock and port not in bounds:
                    fail(f"{port} is launched by {port_clocks[port]} and checked on {clock} without a bound")
                columns = (0, 1) if kind == "setup_rising" else (2, 3)
                if kind == "setup_rising":
                    reference = bounds.get(port, period)
                    transform = lambda slack: reference - slack
                else:
                    transform = lambda slack: -slack
                tables = [grid(inputs, port, clock_slews, input_slews, column, transform) for column in columns]
                if None in tables:
                    kept.append(f"{port} {kind}")
                    new_items.append(item)
                    continue
                timing = Group("timing()")
                timing.items += [f'related_pin : "{related}";', f"timing_type : {kind};"]
                timing.items.append(table("rise_constraint", CHECK_TEMPLATE, clock_slews, input_slews, tables[0]))
                timing.items.append(table("fall_constraint", CHECK_TEMPLATE, clock_slews, input_slews, tables[1]))
                new_items.append(timing)
                written["input"].add(port)
            elif kind == "rising_edge":
                for side, delays, slews, transform in (("late", (0, 1), (4, 5), lambda slack: period - slack),
                                                       ("early", (2, 3), (6, 7), lambda slack: slack)):
                    tables = [grid(outputs, port, clock_slews, loads, column, transform) for column in delays]
                    tables += [grid(outputs, port, clock_slews, loads, column, float) for column in slews]
                    if None in tables:
                        fail(f"{port} has a clock-to-output arc but no {side} path in the measures")
                    timing = Group("timing()")
                    timing.items += [f'related_pin : "{related}";', "timing_type : rising_edge;"]
                    if side == "early":
                        timing.items.append('sdf_cond : "early";')
                    for name, values in zip(("cell_rise", "cell_fall", "rise_transition", "fall_transition"), tables):
                        timing.items.append(table(name, DELAY_TEMPLATE, clock_slews, loads, values))
                    new_items.append(timing)
                written["output"].add(port)
            else:
                fail(f"{port} has a {kind} arc, which this model does not write")
        pin.items = new_items

    # Every port that the measures time must have got its arcs.
    for measures, direction, columns in ((inputs, "input", range(4)), (outputs, "output", range(4))):
        timed = {port for (port, _, _), values in measures.items() if any(values[i] != "INF" for i in columns)}
        missing = sorted(timed - written[direction] - {entry.split()[0] for entry in kept})
        if missing:
            fail(f"{len(missing)} timed {direction}s have no arc in the raw model, e.g. {missing[:5]}")

    library.items = [item for item in library.items if not (isinstance(item, str) and item.startswith("comment"))]
    library.items.insert(0, 'comment : "setup, hold and clock to output measured with the derates of the level\'s SDC";')
    text = "/* Written by flow/common/timing_model.py from write_timing_model and measured port timing */\n"
    Path(arguments.output).write_text(text + "\n".join(write(root)) + "\n")
    for entry in kept:
        print(f"kept the raw arc of {entry}: no path in the measures")
    print(f"TIMING MODEL WRITTEN: {arguments.output}, {len(written['input'])} inputs and "
          f"{len(written['output'])} outputs measured")


if __name__ == "__main__":
    main()
