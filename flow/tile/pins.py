# ============================================================================
# pins.py : tile pin placement from the interface tables
# ============================================================================

import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {os.environ['FLOW_DIR']}/common/platform.tcl")
tcl(f"platform_read SS {{{os.environ['PLACE_VTS']}}}")
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu

ports = {bterm.getName() for bterm in block.getBTerms()}


def bus(base):
    """The port itself, or its bits from 0 upward."""
    if base in ports:
        return [base]
    pattern = re.compile(re.escape(base) + r"\[(\d+)\]$")
    bits = sorted((int(m.group(1)), name) for name in ports if (m := pattern.match(name)))
    if not bits:
        raise RuntimeError(f"no port {base}")
    return [name for _, name in bits]


def group(*bases):
    return [name for base in bases for name in bus(base)]


def interleave(*sequences):
    """Merges buses so that each keeps its order and spreads over the edge."""
    keyed = []
    for index, sequence in enumerate(sequences):
        for i, name in enumerate(sequence):
            keyed.append(((i + 0.5) / len(sequence), index, name))
    return [name for *_, name in sorted(keyed)]


# ---------------------------------------------------------------- tables
# West and east pins are listed from south to north, north and south pins
# from west to east, each bus in bit order.
activation = ["valid", "ahead", "last", "swap", "data"]
act_in = group(*("act_in_" + field for field in activation))
act_out = group(*("act_out_" + field for field in activation))

# The control pins sit a quarter of the way up, where the top's control
# wires reach every tile alike and run below the rows of the top's clock
# trunk. At mid height the status wires of the eastern tiles shared those
# rows and loaded the western branches. The clock pin is not on an edge
# (see below).
quarter = len(act_in) // 4
west = act_in[:quarter] + group("rst_n", "stall", "hold_req", "cb_full") + act_in[quarter:]
east_by_west = dict(zip(act_in, act_out))
north = group("wgt_valid", "wgt_kind", "wgt_data", "wgt_credit", "wgt_cb_credit")

# Chain k's scan_in and scan_out fall in the k-th sixteenth of the south
# edge, matching the stripe that the chain is stitched in.
scan_pairs = [name for pair in zip(bus("scan_in"), bus("scan_out")) for name in pair]
south = interleave(group("res_valid", "res_data", "res_credit", "scan_en", "test_mode"), scan_pairs)

placed = set(west) | set(act_out) | set(north) | set(south) | {"clk"}
missing = ports - placed
if missing:
    raise RuntimeError("ports with no side: " + " ".join(sorted(missing)))

# ---------------------------------------------------------------- tracks
# North and south pins use M5 tracks clear of the M5 supply straps; west
# and east pins use M4 tracks.
strap_pitch = float(os.environ["STRAP_PITCH"])
strap_offset = float(os.environ["STRAP_OFFSET"])
strap_width = float(os.environ["STRAP_WIDTH"])
strap_spacing = float(os.environ["STRAP_SPACING"])
pair_width = 2 * strap_width + strap_spacing
clearance = 0.3


def clear_of_straps(x):
    offset = (x - strap_offset) % strap_pitch
    return clearance < offset - pair_width and offset < strap_pitch - clearance


def tracks(layer, length, avoid_straps):
    grid = block.findTrackGrid(tech.getDB().getTech().findLayer(layer))
    positions = grid.getGridX() if avoid_straps else grid.getGridY()
    edge_margin = 0.5
    usable = [p / dbu for p in positions if edge_margin <= p / dbu <= length - edge_margin]
    if avoid_straps:
        usable = [p for p in usable if clear_of_straps(p)]
    return usable


def spread(names, positions, length):
    """Even spacing along the edge, each pin on the nearest free track."""
    if len(names) > len(positions):
        raise RuntimeError(f"{len(names)} pins for {len(positions)} tracks")
    free = sorted(positions)
    chosen = []
    pitch = length / (len(names) + 1)
    for i, _ in enumerate(names):
        target = pitch * (i + 1)
        best = min(free, key=lambda p: abs(p - target))
        free.remove(best)
        chosen.append(best)
    return dict(zip(names, sorted(chosen)))


def place(name, layer, x, y):
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-force_to_die_boundary")


horizontal = tracks("M4", height, False)
vertical = tracks("M5", width, True)

west_y = spread(west, horizontal, height)
for name, y in west_y.items():
    place(name, "M4", 0.0, y)
for name_in, name_out in east_by_west.items():
    place(name_out, "M4", width, west_y[name_in])
for name, x in spread(north, vertical, width).items():
    place(name, "M5", x, height)
for name, x in spread(south, vertical, width).items():
    place(name, "M5", x, 0.0)

# ---------------------------------------------------------------- clock
# The clock pin lies on the tile's vertical centre line, so that the top's
# leaf driver in the channel between two tiles is half a tile pitch from
# both of them. It is an M5 pin reached from the top's M6 and M7, on the
# M5 track nearest the centre line that is clear of the tile's straps, and
# at the height midway between two of the top's M6 strap pairs.
centre = width / 2
clock_x = min(vertical, key=lambda x: abs(x - centre))
clock_y = float(os.environ["CLOCK_PIN_Y"])
pin_height = float(os.environ["CLOCK_PIN_HEIGHT"])
m5_width = tech.getDB().getTech().findLayer("M5").getWidth() / dbu
tcl(f"place_pin -pin_name clk -layer M5 -location {{{clock_x:.3f} {clock_y:.3f}}} "
    f"-pin_size {{{m5_width:.3f} {pin_height:.3f}}}")

with open(os.path.join(os.environ["REPORTS"], "pins.txt"), "w") as file:
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            file.write(f"{bterm.getName():24s} {box.xCenter() / dbu:8.3f} {box.yCenter() / dbu:8.3f}\n")

design.writeDb(os.environ["OUTPUT"])
