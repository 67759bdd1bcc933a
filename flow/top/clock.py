# ============================================================================
# clock.py : clk trunk from the north pin to the tiles and control region
# ============================================================================

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {os.environ['FLOW_DIR']}/common/platform.tcl")
tcl(f"platform_read SS {{{os.environ['PLACE_VTS']}}}")
tcl(f"read_lef {os.environ['TILE_LEF']}")
design.readDb(os.environ["INPUT"])
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def tile_index(inst):
    return int(re.findall(r"\d+", inst.getName())[0])


tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=tile_index)
tile_box = [tile.getBBox() for tile in tiles]
channel = tile_box[1].xMin() - tile_box[0].xMax()
clock_y = tiles[0].findITerm("clk").getBBox().yCenter()
core = block.getCoreArea()

# ---------------------------------------------------------------- plan
# A binary tree over the channels, one buffer a node, every branch of a
# level the same length:
#   level 1  channel 8        (the root, fed from the clk pin above it)
#   level 2  channels 4, 12   (four tile pitches from the root)
#   level 3  channels 2, 6, 10, 14
#   level 4  channels 1, 3, ..., 15, each driving the clock pins of the
#            tiles on both sides of it
# Each tile's clock pin lies on its vertical centre line, so both tiles of a
# pair are half a tile pitch from their leaf driver, and every branch of a
# level has the same length from the root down to the pins.
# The control region's branch starts at a buffer beside the root, fed from
# the clk pin too, so that the root drives the two halves of the tile tree
# alike, and runs through buffers in channels 4 and 0. Its own tree, built by the tree
# builder, then stands in for the three levels below the root and the
# tiles' internal tree after their clock pins. The buffers sit on the
# channel rows at the tiles' clock pin height, which the repeaters leave
# free.
trunk = db.findMaster(os.environ["CLOCK_TRUNK_BUFFER"])
nodes = {1: [8], 2: [4, 12], 3: [2, 6, 10, 14], 4: list(range(1, 16, 2))}


def parent(level, c):
    return min(nodes[level - 1], key=lambda p: abs(p - c))


def channel_x(c):
    return tile_box[c].xMin() - channel // 2


# The tree's levels share the rows at the pin height. The root and the
# control region's branch sit one M6 strap period (5.4 um) above and below
# it, in the same gap between strap pairs, so that their runs over the
# inner and the western tiles keep off the tracks of the levels below.
# Sharing the tracks at the pin height, the inner level-3 branches jogged
# onto M5 and came 5 to 10 ps later than the outer ones.
strap_period = round(5.4 * dbu)
band = {1: strap_period, 2: 0, 3: 0, 4: 0, "control": -strap_period}
rows = [r for r in block.getRows() if abs(r.getBBox().yMin() - clock_y) <= strap_period + 4 * r.getSite().getHeight()]
taken = {}
for inst in block.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        taken.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))


def place(inst, c, offset):
    """The free site in channel c nearest offset above the clock pin height."""
    width = inst.getMaster().getWidth()
    west = tile_box[c].xMin() - channel
    east = tile_box[c].xMin()
    target = channel_x(c) - width // 2
    height = clock_y + offset
    for row in sorted(rows, key=lambda r: abs(r.getBBox().yMin() - height)):
        box = row.getBBox()
        site = row.getSite().getWidth()
        if box.xMax() <= west or box.xMin() >= east:
            continue
        x = box.xMin() + round((target - box.xMin()) / site) * site
        for step in range(0, channel // site):
            for candidate in (x + step * site, x - step * site):
                if max(box.xMin(), west) <= candidate and candidate + width <= min(box.xMax(), east) and \
                        all(candidate + width <= a or candidate >= b for a, b in taken.get(box.yMin(), [])):
                    inst.setOrient(row.getOrient())
                    inst.setLocation(candidate, box.yMin())
                    inst.setPlacementStatus("FIRM")
                    taken.setdefault(box.yMin(), []).append((candidate, candidate + width))
                    return
    raise RuntimeError(f"no room for {inst.getName()} in channel {c}")


def buffer(name, c, offset):
    inst = odb.dbInst_create(block, trunk, name)
    place(inst, c, offset)
    out = odb.dbNet_create(block, name)
    out.setSigType("CLOCK")
    inst.findITerm("Y").connect(out)
    return inst, out


# ---------------------------------------------------------------- build
clk = block.findBTerm("clk").getNet()
tile_pins = [tile.findITerm("clk") for tile in tiles]
for iterm in tile_pins:
    iterm.disconnect()

built = {}
for level in sorted(nodes):
    for c in nodes[level]:
        inst, out = buffer(f"clock_{level}_{c}", c, band[level])
        source = clk if level == 1 else built[(level - 1, parent(level, c))][1]
        inst.findITerm("A").connect(source)
        built[(level, c)] = (inst, out)

for k, iterm in enumerate(tile_pins):
    leaf = k + 1 if k % 2 == 0 else k
    iterm.connect(built[(4, leaf)][1])

# The control region's registers and clock gates stay on the port's net
# until they are moved to the branch, which the tree builder then expands.
head, head_net = buffer("clock_control_8", 8, band["control"])
branch, branch_net = buffer("clock_control_4", 4, band["control"])
branch.findITerm("A").connect(head_net)
control, control_net = buffer("clock_control_0", 0, band["control"])
control.findITerm("A").connect(branch_net)
for iterm in list(clk.getITerms()):
    if iterm.getInst().getName().startswith("clock_"):
        continue
    iterm.disconnect()
    iterm.connect(control_net)
head.findITerm("A").connect(clk)

tcl("global_connect")
branches = [(head, head_net), (branch, branch_net), (control, control_net)]
for inst, net in list(built.values()) + branches:
    inst.setDoNotTouch(True)

# ---------------------------------------------------------------- wire rule
# The trunk's wires get twice the spacing on M6 and M7, where they run over
# the tiles, which keeps the status and control wires, more of which cross
# the western tiles, from loading one half of the tree more than the other.
# The width stays the default: the deck forbids an even multiple of the
# minimum width on M6 and M7 (M6.W.3, M7.W.3), and wide wires on M4 and M5
# broke the rectangle-only rule where they met the vias and pins.
layers = [layer for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
routing = [layer for layer in layers if layer.getRoutingLevel() <= 7]
scale = {layer.getName(): 2 if layer.getRoutingLevel() >= 6 else 1 for layer in routing}
widths = " ".join(f"{layer.getName()} {layer.getWidth() / dbu:.3f}" for layer in routing)
spacings = " ".join(f"{layer.getName()} {scale[layer.getName()] * layer.getSpacing() / dbu:.3f}" for layer in routing)
tcl(f"create_ndr -name clock_trunk -width {{{widths}}} -spacing {{{spacings}}}")
trunk_nets = [net for _, net in built.values()] + [head_net, branch_net]
for net in trunk_nets:
    tcl(f"assign_ndr -ndr clock_trunk -net {{{net.getName()}}}")

# ---------------------------------------------------------------- report
with open(os.path.join(os.environ["REPORTS"], "clock_trunk.txt"), "w") as file:
    for (level, c), (inst, net) in sorted(built.items()):
        loads = [i.getInst().getName() for i in net.getITerms() if i.isInputSignal()]
        box = inst.getBBox()
        file.write(f"{inst.getName():16s} channel {c:2d} {box.xMin() / dbu:9.3f} {box.yMin() / dbu:8.3f}  "
                   + " ".join(loads) + "\n")
    for inst, net in branches[:2]:
        box = inst.getBBox()
        loads = [i.getInst().getName() for i in net.getITerms() if i.isInputSignal()]
        file.write(f"{inst.getName():16s} control   {box.xMin() / dbu:9.3f} {box.yMin() / dbu:8.3f}  "
                   + " ".join(loads) + "\n")
    box = control.getBBox()
    file.write(f"{control.getName():16s} channel  0 {box.xMin() / dbu:9.3f} {box.yMin() / dbu:8.3f}  "
               f"{len(list(control_net.getITerms())) - 1} control region sinks\n")

design.writeDb(os.environ["OUTPUT"])
