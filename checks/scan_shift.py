# ============================================================================
# scan_shift.py : scan chain trace and shift simulation of a netlist
# ============================================================================

import argparse
import os
import random
import subprocess
import sys

import netlist

PERIOD_NS = 10
OUTPUT_DELAY_NS = 0.02

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--limit", type=int, default=300)
parser.add_argument("--fault", default="", help="cut CHAIN FLOP or swap CHAIN FLOP FLOP, applied to a copy")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def finish(failures):
    for failure in failures:
        say(f"SCAN FAIL: {failure}")
    say("SCAN FAIL" if failures else "SCAN PASS")
    with open(os.path.join(args.out, "report.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


# ---------------------------------------------------------------- read
try:
    cell_pins = netlist.read_cell_pins()
    modules = netlist.read_modules(args.netlist)
    flat = netlist.Flat(modules, args.top, cell_pins)
    chains, unchained = netlist.trace_chains(flat)
except netlist.NetlistError as error:
    finish([f"cannot read the netlist: {error}"])

# ---------------------------------------------------------------- fault
# The fault is made in a copy of the netlist, then the copy is traced and
# simulated like any other.
if args.fault:
    words = args.fault.split()
    chain = chains[int(words[1])]
    picked = [chain.flops[int(i)] for i in words[2:]]
    top = modules[args.top]
    by_name = {inst.name.lstrip("\\"): inst for inst in top.instances}
    targets = [by_name[name] for name in picked]
    if words[0] == "cut" and len(targets) == 1:
        targets[0].connections["SI"] = [("net", "fault_open_si")]
    elif words[0] == "swap" and len(targets) == 2:
        first, second = targets
        first.connections["SI"], second.connections["SI"] = second.connections["SI"], first.connections["SI"]
    else:
        finish([f"fault not understood: {args.fault}"])
    say(f"fault made in the copy: {args.fault} ({', '.join(picked)})")
    flat = netlist.Flat(modules, args.top, cell_pins)
    chains, unchained = netlist.trace_chains(flat)

# ---------------------------------------------------------------- structure
failures = []
say(f"{args.top}: {len(flat.cells)} cells, {len(chains)} chains, limit {args.limit} flops")
say(f"{'chain':>5} {'flops':>5} {'inversions':>10}  clock")
for chain in chains:
    domains = ", ".join(sorted(chain.domains)) or "-"
    say(f"{chain.index:5d} {len(chain.flops):5d} {chain.inversions:10d}  {domains}")
    for error in chain.errors:
        failures.append(f"chain {chain.index}: {error}")
    if len(chain.flops) > args.limit:
        failures.append(f"chain {chain.index}: {len(chain.flops)} flops, over {args.limit}")
    if len(chain.domains) > 1:
        failures.append(f"chain {chain.index}: clocks {domains}")
    if any(not domain.split()[0] in flat.ports for domain in chain.domains):
        failures.append(f"chain {chain.index}: clock not from a port ({domains})")
if unchained:
    failures.append(f"{len(unchained)} flops on no chain, e.g. {', '.join(unchained[:5])}")
say(f"flops on chains {sum(len(c.flops) for c in chains)}, on no chain {len(unchained)}")

# ---------------------------------------------------------------- simulation copy
copy = os.path.join(args.out, "netlist.v")
wrappers = os.path.join(args.out, "cells.v")
netlist.write_simulation(modules, cell_pins, copy, wrappers, OUTPUT_DELAY_NS)

# ---------------------------------------------------------------- bench
# Every input is held: scan_en and test_mode high, resets released, data
# low. Every chain's clock port is driven by the one shift clock.
width = len(chains)
cycles = 2 * args.limit + 16
clocks = sorted({d.split()[0] for c in chains for d in c.domains if d.split()[0] in flat.ports})
if not clocks:
    finish(failures + ["no chain has a clock port"])
top = modules[args.top]
connections = []
for port in top.port_order:
    direction = top.directions[port]
    if port == "scan_in":
        connections.append(f".{port}(scan_in)")
    elif port == "scan_out":
        connections.append(f".{port}(scan_out)")
    elif direction == "input":
        value = "shift_clk" if port in clocks else "1'b1" if port in ("scan_en", "test_mode") or port.endswith("rst_n") else "'0"
        connections.append(f".{port}({value})")

random.seed(7)
patterns = []
for c in range(cycles + 1):
    patterns.append([(c // 2) % 2 if c < 8 else random.getrandbits(1) for _ in range(width)])
with open(os.path.join(args.out, "pattern.txt"), "w") as file:
    for bits in patterns:
        file.write("".join(str(b) for b in reversed(bits)) + "\n")

bench = os.path.join(args.out, "bench.sv")
with open(bench, "w") as file:
    file.write(f"""`timescale 1ns/1ps
module scan_bench;
  logic [{width - 1}:0] scan_in;
  wire  [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles}];
  logic shift_clk = 1'b0;
  integer file, c;
  {args.top} dut ({', '.join(connections)});
  initial begin
    $readmemb("{args.out}/pattern.txt", pattern);
    file = $fopen("{args.out}/shift.txt", "w");
    scan_in = pattern[0];
    for (c = 1; c <= {cycles}; c = c + 1) begin
      #{PERIOD_NS / 2} shift_clk = 1'b1;
      #{PERIOD_NS / 2} shift_clk = 1'b0;
      $fdisplay(file, "%b", scan_out);
      scan_in = pattern[c];
    end
    $fclose(file);
    $display("SHIFT DONE");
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


shift_file = os.path.join(args.out, "shift.txt")
if os.path.exists(shift_file):
    os.remove(shift_file)
image = os.path.join(args.out, "bench.vvp")
status = run(["iverilog", "-g2012", "-o", image, "-s", "scan_bench", bench, wrappers, copy] + netlist.kit_files(),
             "compile.log")
if status != 0:
    finish(failures + [f"iverilog failed ({status}), see {args.out}/compile.log"])
status = run(["vvp", "-n", image], "simulate.log")
if status != 0 or "SHIFT DONE" not in open(os.path.join(args.out, "simulate.log")).read():
    finish(failures + [f"simulation failed ({status}), see {args.out}/simulate.log"])

# ---------------------------------------------------------------- compare
# The delay and inversion of each chain are learned from the simulation
# alone, then held against the traced length and inversion count.
observed = [line.strip() for line in open(shift_file)]
if len(observed) != cycles or any(len(line) != width for line in observed):
    finish(failures + [f"shift output has {len(observed)} lines, not {cycles} of {width} bits"])
say(f"shifted {cycles} cycles at {PERIOD_NS} ns")
for chain in chains:
    k = chain.index
    seen = [line[width - 1 - k] for line in observed]
    learned = None
    for delay in range(1, args.limit + 9):
        for parity in (0, 1):
            # after s rising edges the output shows the input applied before edge s - delay + 1
            if all(seen[s - 1] == str(patterns[s - delay][k] ^ parity) for s in range(delay, cycles + 1)):
                learned = (delay, parity)
                break
        if learned:
            break
    expected = (len(chain.flops), chain.inversions % 2)
    if learned is None:
        unknown = sum(1 for bit in seen[args.limit:] if bit not in "01")
        failures.append(f"chain {k}: no delay up to {args.limit + 8} matches the output ({unknown} unknown bits)")
    elif learned != expected:
        failures.append(f"chain {k}: shifts as {learned[0]} flops, parity {learned[1]}; "
                        f"traced {expected[0]} flops, parity {expected[1]}")
    else:
        say(f"chain {k}: {learned[0]} flops, {'inverting' if learned[1] else 'not inverting'}, "
            f"{cycles - learned[0] + 1} bits checked")

finish(failures)
