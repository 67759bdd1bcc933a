# ============================================================================
# hold_trace.py : top hold and port buffers by endpoint
# ============================================================================

import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()

HOLD = re.compile(r"^hold\d+$")
PORT = re.compile(r"^((input|output)\d+|scan_out\d+_buffer)$")
TILE_INDEX = re.compile(r"^g_tile\\?\[(\d+)\\?\]")

# tile pin groups, by name prefix
TILE_GROUPS = (("act_in_", "act hop"), ("wgt_", "weight"), ("res_credit", "drain"), ("scan_in", "scan"),
               ("stall", "status"), ("rst_n", "status"), ("scan_en", "test"), ("test_mode", "test"))


def passes(inst):
    return HOLD.match(inst.getName()) or PORT.match(inst.getName())


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    raise RuntimeError(f"{inst.getName()} has no signal input")


def pin_label(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# ---------------------------------------------------------------- sinks
# A buffer's sinks are found through every hold and port buffer after it,
# so a chain counts at the tile pin or register that it protects.
def sinks(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if passes(inst):
            following = output_net(inst)
            if following is not None:
                found += sinks(following)
        else:
            found.append(iterm)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    return found


def sink_group(sink):
    if not hasattr(sink, "getInst"):
        return "output port", "", sink.getName()
    inst = sink.getInst()
    pin = sink.getMTerm().getName()
    if inst.getMaster().isBlock():
        tile = TILE_INDEX.match(inst.getName())
        for prefix, group in TILE_GROUPS:
            if pin.startswith(prefix):
                return group, tile.group(1), pin
        return "tile other", tile.group(1), pin
    master = inst.getMaster().getName()
    if re.match(r"^(DFF|SDF)", master):
        return ("control scan" if pin == "SI" else "control data"), "", pin_label(sink)
    return "control logic", "", pin_label(sink)


# ---------------------------------------------------------------- source
# The first driver before the chain that is not a hold or port buffer
def source(inst):
    net = input_iterm(inst).getNet()
    for _ in range(64):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return ports[0] if ports else "none"
        if not passes(driver.getInst()):
            return pin_label(driver)
        net = input_iterm(driver.getInst()).getNet()
    raise RuntimeError(f"no driver found before {inst.getName()}")


# ---------------------------------------------------------------- table
dbu = block.getDbUnitsPerMicron()
with open(os.environ["OUTPUT"], "w") as out:
    out.write("name\tkind\tmaster\tx_um\ty_um\tsource\tloads\tgroup\ttile\tsink\tsinks\n")
    for inst in block.getInsts():
        if HOLD.match(inst.getName()):
            kind = "hold"
        elif PORT.match(inst.getName()):
            kind = "port"
        else:
            continue
        net = output_net(inst)
        found = sinks(net) if net is not None else []
        groups = sorted({sink_group(sink)[0] for sink in found})
        if len(groups) == 1:
            group, tile, sink = sink_group(found[0])
        else:
            group, tile, sink = ("several" if groups else "none"), "", ""
        loads = ",".join(pin_label(iterm) for iterm in net.getITerms() if iterm.isInputSignal()) if net else ""
        x, y = inst.getLocation()
        out.write(f"{inst.getName()}\t{kind}\t{inst.getMaster().getName()}\t{x / dbu:.3f}\t{y / dbu:.3f}\t"
                  f"{source(inst)}\t{loads}\t{group}\t{tile}\t{sink}\t{len(found)}\n")
