# ============================================================================
# buffers.py : port buffers and channel repeaters, placed by rule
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
tcl(f"read_liberty -corner SS {os.environ['TILE_LIB_SS']}")
design.readDb(os.environ["INPUT"])
tcl(f"source {os.environ['FLOW_DIR']}/top/timing.tcl")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
reports = os.environ["REPORTS"]


def tile_index(inst):
    return int(re.findall(r"\d+", inst.getName())[0])


tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=tile_index)
tile_box = [tile.getBBox() for tile in tiles]
rows = list(block.getRows())


# ---------------------------------------------------------------- packing
# Cells are packed into given rows on whole sites, clear of the taps and of
# each other, each as near its target as the free sites allow.
occupied = {}
for inst in block.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        occupied.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))


class Row:
    def __init__(self, row, x_min, x_max):
        self.row = row
        box = row.getBBox()
        self.y = box.yMin()
        self.x_min = max(box.xMin(), x_min)
        self.x_max = min(box.xMax(), x_max)
        self.site = row.getSite().getWidth()
        self.origin = box.xMin()
        self.taken = occupied.setdefault(self.y, [])

    def fit(self, target, width):
        """The free site nearest the target for a cell of this width."""
        lo = self.origin + -(-(self.x_min - self.origin) // self.site) * self.site
        hi = self.x_max - width
        start = lo + round((target - width / 2 - lo) / self.site) * self.site
        for step in range((hi - lo) // self.site + 1):
            for x in (start + step * self.site, start - step * self.site):
                if lo <= x <= hi and all(x + width <= a or x >= b for a, b in self.taken):
                    return x
        return None

    def take(self, inst, x):
        inst.setOrient(self.row.getOrient())
        inst.setLocation(x, self.y)
        inst.setPlacementStatus("FIRM")
        self.taken.append((x, x + inst.getMaster().getWidth()))


def pack(inst, target_x, target_y, candidates):
    width = inst.getMaster().getWidth()
    choices = []
    for row in candidates:
        x = row.fit(target_x, width)
        if x is not None:
            choices.append((abs(x + width / 2 - target_x) / 4 + abs(row.y - target_y), x, row))
    if not choices:
        raise RuntimeError(f"no room for {inst.getName()}")
    _, x, row = min(choices, key=lambda c: c[0])
    row.take(inst, x)


def rows_in(x_min, x_max, y_min, y_max):
    """Rows, clipped to the box, that overlap it across and lie inside it up."""
    return [Row(r, x_min, x_max) for r in rows
            if r.getBBox().xMax() > x_min and r.getBBox().xMin() < x_max
            and r.getBBox().yMin() >= y_min and r.getBBox().yMax() <= y_max]


# ---------------------------------------------------------------- port buffers
# Every port gets a buffer. Those of the per-tile ports go in the rows
# between the tile and its die edge, straight across from the port, and are
# kept fixed; the control region's port buffers are left to the placer.
before = {inst.getName() for inst in block.getInsts()}
tcl("buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R")
port_buffers = [inst for inst in block.getInsts() if inst.getName() not in before]

core = block.getCoreArea()
north_rows = rows_in(core.xMin(), core.xMax(), tile_box[0].yMax(), core.yMax())
south_rows = rows_in(core.xMin(), core.xMax(), core.yMin(), tile_box[0].yMin())


def port_of(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.getSigType() == "SIGNAL":
            for bterm in net.getBTerms():
                return bterm
    return None


strip_buffers = []
for inst in sorted(port_buffers, key=lambda i: port_of(i).getBPins()[0].getBBox().xCenter()):
    box = port_of(inst).getBPins()[0].getBBox()
    if box.yMin() <= core.yMin():
        pack(inst, box.xCenter(), tile_box[0].yMin(), south_rows)
    elif box.yMax() >= core.yMax() and port_of(inst).getName() != "clk":
        pack(inst, box.xCenter(), tile_box[0].yMax(), north_rows)
    else:
        continue
    strip_buffers.append(inst)

# ---------------------------------------------------------------- repeaters
# The stall broadcast, the tiles' reset and the hold_req and cb_full wires
# cross up to 16 tiles in one cycle. Each gets a BUFx12f in every third
# channel that it passes (channels 0, 3, 6, 9, 12 and 15, three tile
# pitches apart); one in every channel would add about 150 ps. The scan enable and test
# mode broadcasts follow the same rule. Repeaters sit in the channel rows
# nearest the tile pins that they serve, outside the rows kept for the
# clock buffers at the clock pin height.
repeater = db.findMaster("BUFx12f_ASAP7_75t_R")
channels = list(range(0, 16, 3))
broadcast = ["stall", "rst_n", "scan_en", "test_mode"]
gather = ["hold_req", "cb_full"]
channel_rows = {}


def channel(c):
    """Rows of channel c, west of tile c (channel 0 faces the control region)."""
    if c not in channel_rows:
        east = tile_box[c].xMin()
        west = tile_box[c - 1].xMax() if c else east - (tile_box[1].xMin() - tile_box[0].xMax())
        channel_rows[c] = rows_in(west, east, core.yMin(), core.yMax())
    return channel_rows[c]


def pin_y(tile, name):
    return tile.findITerm(name).getBBox().yCenter()


clock_y = pin_y(tiles[0], "clk")
control_west = core.xMin()
control_east = tile_box[0].xMin() - (tile_box[1].xMin() - tile_box[0].xMax())
control_rows = rows_in(control_west, control_east, core.yMin(), core.yMax())
clock_band = 4 * rows[0].getSite().getHeight()


def repeater_rows(c):
    return [r for r in channel(c) if abs(r.y - clock_y) > clock_band]


def insert(name, net, loads, c, target_y):
    """A repeater in channel c that takes the given loads off the net.

    Channel 0's repeaters stand at the control region's east edge instead,
    beside the logic that they serve, where they stay free to move once
    the logic is placed."""
    inst = odb.dbInst_create(block, repeater, name)
    out = odb.dbNet_create(block, name)
    inst.findITerm("A").connect(net)
    inst.findITerm("Y").connect(out)
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(out)
    if c:
        middle = (channel(c)[0].x_min + channel(c)[0].x_max) / 2
        pack(inst, middle, target_y, repeater_rows(c))
    else:
        pack(inst, control_rows[0].x_max, target_y, control_rows)
    return inst, out


inserted = []

# Broadcast: a root repeater at channel 0 takes the tile pins off the
# control region's net, and each repeater drives its three tiles and the
# next repeater.
for pin in broadcast:
    net = tiles[0].findITerm(pin).getNet()
    for i, c in enumerate(channels):
        last = channels[i + 1] if i + 1 < len(channels) else 16
        loads = [tiles[k].findITerm(pin) for k in range(c, last)]
        inst, net = insert(f"{pin}_repeater_{c}", net, loads, c, pin_y(tiles[c], pin))
        inserted.append((inst, c))

# Gather: each tile's wire gets a repeater in every third channel from its
# own westward, the last one at channel 0 driving the control region.
for pin in gather:
    for tile in tiles:
        k = tile_index(tile)
        net = tile.findITerm(pin).getNet()
        for c in sorted((c for c in channels if c <= k), reverse=True):
            loads = [i for i in net.getITerms() if i.isInputSignal()]
            inst, net = insert(f"{pin}_{k}_repeater_{c}", net, loads, c, pin_y(tile, pin))
            inserted.append((inst, c))

tcl("global_connect")

# Repair leaves alone the repeaters in the channels and every wire that
# joins only tiles and repeaters: their places are the plan. The port
# buffers stay free, because repair cannot buffer a wire that ends on a
# cell it may not touch, and the port wires need hold buffers.
repeaters = {inst.getName() for inst, _ in inserted}
for inst, c in inserted:
    if c:
        inst.setDoNotTouch(True)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() != "SIGNAL" or net is None:
            continue
        if all(other.getInst().getMaster().isBlock() or other.getInst().getName() in repeaters
               for other in net.getITerms()):
            net.setDoNotTouch(True)

# ---------------------------------------------------------------- report
with open(os.path.join(reports, "buffers.txt"), "w") as file:
    file.write(f"port buffers             {len(port_buffers):6d}\n")
    file.write(f"  in the tile strips     {len(strip_buffers):6d}\n")
    file.write(f"repeaters                {len(inserted):6d}\n")
    for inst, c in inserted:
        box = inst.getBBox()
        file.write(f"{inst.getName():28s} channel {c:2d} {box.xMin() / dbu:9.3f} {box.yMin() / dbu:8.3f}\n")

design.writeDb(os.environ["OUTPUT"])
