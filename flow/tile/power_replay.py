# ============================================================================
# power_replay.py : tile port record replayed on its gate netlist
# ============================================================================

import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../checks"))
import netlist

FLOP_DELAY_NS = 0.02
SAMPLE_NS = 0.45

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--ports", required=True, help="port record of one tile from the RTL bench")
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="whitby_tile")
parser.add_argument("--clock", default="clk")
parser.add_argument("--ignore", nargs="*", default=["scan_out"], help="outputs left out of the comparison")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
lines = []
started = time.time()


def say(text):
    print(text, flush=True)
    lines.append(text)


def finish(failures):
    for failure in failures:
        say(f"POWER REPLAY FAIL: {failure}")
    say("POWER REPLAY FAIL" if failures else "POWER REPLAY PASS")
    with open(os.path.join(args.out, "replay.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


# ---------------------------------------------------------------- record
# A header of "in"/"out" lines naming PORT:WIDTH, then "values", then one
# line per rising edge with every port in hex in the header's order.
inputs, outputs, records = [], [], None
try:
    with open(args.ports) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if records is None and words[0] in ("in", "out"):
                for word in words[1:]:
                    name, width = word.split(":")
                    (inputs if words[0] == "in" else outputs).append((name, int(width)))
            elif words == ["values"]:
                records = []
            elif records is None:
                raise ValueError(f"unparsed header line: {line.strip()[:60]}")
            else:
                ports = inputs + outputs
                if len(words) != len(ports):
                    raise ValueError(f"line of {len(words)} values for {len(ports)} ports: {line.strip()[:60]}")
                records.append("".join(format(int(word, 16), f"0{width}b") for word, (_, width) in zip(words, ports)))
except (OSError, ValueError) as error:
    finish([f"cannot read {args.ports}: {error}"])
if not inputs or not outputs or not records or len(records) < 2:
    finish([f"{args.ports}: {len(inputs)} inputs, {len(outputs)} outputs, {len(records)} cycles"])
for bits in records:
    if len(bits) != sum(width for _, width in inputs + outputs):
        finish([f"{args.ports}: a value wider than its port"])
in_width = sum(width for _, width in inputs)
out_width = sum(width for _, width in outputs)

# ---------------------------------------------------------------- netlist
try:
    cell_pins = netlist.read_cell_pins()
    modules = netlist.read_modules([args.netlist])
except netlist.NetlistError as error:
    finish([f"cannot read the netlist: {error}"])
if args.top not in modules:
    finish([f"{args.top} is not in {args.netlist}"])
top = modules[args.top]


def width_of(port):
    msb, lsb = top.ranges.get(port, (0, 0))
    return abs(msb - lsb) + 1


failures = []
netlist_inputs = {port for port, direction in top.directions.items() if direction == "input"} - {args.clock}
netlist_outputs = {port for port, direction in top.directions.items() if direction == "output"} - set(args.ignore)
if args.clock not in top.directions:
    failures.append(f"no clock port {args.clock}")
for kind, recorded, expected in (("input", inputs, netlist_inputs), ("output", outputs, netlist_outputs)):
    names = {name for name, _ in recorded}
    for port in sorted(expected - names):
        failures.append(f"{kind} {port} of the netlist is not in the record")
    for port in sorted(names - expected):
        failures.append(f"recorded {kind} {port} is not in the netlist")
    for name, width in recorded:
        if name in expected and width_of(name) != width:
            failures.append(f"{kind} {name}: {width} bits recorded, {width_of(name)} in the netlist")
if failures:
    finish(failures)

copy = os.path.join(args.out, "netlist.v")
wrappers = os.path.join(args.out, "cells.v")
netlist.write_simulation(modules, cell_pins, copy, wrappers, FLOP_DELAY_NS)
cells = sum(1 for inst in top.instances if not netlist.PHYSICAL.match(inst.master))
say(f"{args.netlist}: {cells} cells, {len(inputs)} inputs, {len(outputs)} outputs compared")
say(f"{args.ports}: {len(records)} cycles")

# ---------------------------------------------------------------- bench
# Inputs change with the flops' outputs, just after each rising edge, and
# outputs are sampled just ahead of the next one, as the record was.
stimulus = os.path.join(args.out, "stimulus.mem")
with open(stimulus, "w") as file:
    for bits in records:
        file.write(format(int(bits[:in_width], 2), f"0{(in_width + 3) // 4}x") + "\n")


def slices(ports):
    position = sum(width for _, width in ports)
    for name, width in ports:
        position -= width
        yield name, f"[{position + width - 1}:{position}]"


connections = [f".{args.clock}(clk)"] + [f".{name}(applied{bits})" for name, bits in slices(inputs)]
connections += [f".{name}(observed{bits})" for name, bits in slices(outputs)]
connections += [f".{name}()" for name in args.ignore if name in top.directions]
observed_file = os.path.join(args.out, "observed.txt")
vcd = os.path.join(args.out, "activity.vcd")
bench = os.path.join(args.out, "bench.v")
with open(bench, "w") as file:
    file.write(f"""`timescale 1ns/1ps
module power_bench;
  reg  [{in_width - 1}:0] stimulus [0:{len(records) - 1}];
  reg  [{in_width - 1}:0] applied;
  wire [{out_width - 1}:0] observed;
  reg  clk = 1'b0;
  integer file, c;
  {args.top} dut ({', '.join(connections)});
  initial begin
    $readmemh("{stimulus}", stimulus);
    file = $fopen("{observed_file}", "w");
    $dumpfile("{vcd}");
    $dumpvars(2, dut);
    applied = stimulus[0];
    for (c = 0; c < {len(records)}; c = c + 1) begin
      #{SAMPLE_NS} $fdisplay(file, "%b", observed);
      #{0.5 - SAMPLE_NS:.2f} clk = 1'b1;
      #{FLOP_DELAY_NS} if (c + 1 < {len(records)}) applied = stimulus[c + 1];
      #{0.5 - FLOP_DELAY_NS:.2f} clk = 1'b0;
    end
    $fclose(file);
    $display("REPLAY DONE");
    $finish;
  end
endmodule
""")


# ---------------------------------------------------------------- run
def run(command, log):
    try:
        with open(os.path.join(args.out, log), "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return str(error)


for stale in (observed_file, vcd):
    if os.path.exists(stale):
        os.remove(stale)
try:
    models = netlist.kit_files()
except netlist.NetlistError as error:
    finish([str(error)])
image = os.path.join(args.out, "bench.vvp")
status = run(["iverilog", "-g2012", "-o", image, "-s", "power_bench", bench, wrappers, copy] + models, "compile.log")
if status != 0:
    finish([f"iverilog failed ({status}), see {args.out}/compile.log"])
compiled = time.time()
status = run(["vvp", "-n", image], "simulate.log")
if status != 0 or "REPLAY DONE" not in open(os.path.join(args.out, "simulate.log")).read():
    finish([f"simulation failed ({status}), see {args.out}/simulate.log"])
say(f"compiled in {compiled - started:.0f} s, simulated in {time.time() - compiled:.0f} s")

# ---------------------------------------------------------------- compare
# The first line is ahead of any edge, so the comparison begins after it.
# The RTL's flops start at zero where the gates' start unknown, so an output
# bit may be unknown until the gates first drive it to a value, and never
# after. A known bit must equal the RTL's.
observed = [line.strip() for line in open(observed_file)]
if len(observed) != len(records) or any(len(line) != out_width for line in observed):
    finish([f"observed {len(observed)} lines, not {len(records)} of {out_width} bits"])
names = [name if width == 1 else f"{name}[{width - 1 - i}]" for name, width in outputs for i in range(width)]
wrong = []
unknown = 0
settled = [False] * out_width
relapsed = []
for c in range(1, len(records)):
    expected = records[c][in_width:]
    for i, (seen, want) in enumerate(zip(observed[c], expected)):
        if seen not in "01":
            unknown += 1
            if settled[i]:
                relapsed.append((c, names[i]))
        else:
            settled[i] = True
            if seen != want:
                wrong.append((c, names[i], want, seen))
compared = (len(records) - 1) * out_width
say(f"outputs compared: {compared} bits in {len(records) - 1} cycles, {len(wrong)} wrong, "
    f"{unknown} unknown before their first value")
never = [names[i] for i in range(out_width) if not settled[i]]
if never:
    failures.append(f"{len(never)} outputs never known, e.g. {', '.join(never[:4])}")
for c, name in relapsed[:5]:
    say(f"cycle {c}: {name} is unknown again")
if relapsed:
    failures.append(f"{len(relapsed)} output bits unknown after a known value, the first in cycle {relapsed[0][0]}")
for c, name, want, seen in wrong[:10]:
    say(f"cycle {c}: {name} is {seen}, RTL {want}")
if wrong:
    failures.append(f"outputs differ from the RTL in {len({c for c, *_ in wrong})} cycles, the first {wrong[0][0]}")
finish(failures)
