# ============================================================================
# repeaters.py : tile repeaters traced to their drivers and sinks
# ============================================================================

import collections
import json
import os
import re

import odb

REPEATERS = ("load_slew", "wire", "rebuffer")
PASSING = re.compile(r"^(BUF|HB|INV)")


def clean(name):
    return name.replace("\\", "")


def kind(inst):
    match = re.match(r"([a-z_]+?)\d+$", inst.getName())
    return match.group(1) if match else "logic"


def passes(inst):
    # Buffers and single inverters pass the signal on, so a register's QN
    # and the inverter behind it count as one driver.
    return inst is not None and PASSING.match(inst.getMaster().getName()) is not None \
        and not inst.getMaster().getName().startswith(("ICG", "CKINV"))


def data_input(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(pins) != 1:
        raise RuntimeError(f"{clean(inst.getName())} has {len(pins)} signal inputs")
    return pins[0]


def data_output(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(pins) != 1:
        raise RuntimeError(f"{clean(inst.getName())} has {len(pins)} signal outputs")
    return pins[0]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def register_group(name):
    name = re.sub(r"\$_\w+$", "", clean(name))
    return re.sub(r"\[\d+\]", "[*]", name)


def unit(group):
    rules = (
        (r"^(u_weight_port\.|load_word)", "weight port"),
        (r"^(codebook|u_codebook\.)", "codebook"),
        (r"^u_lookup\.", "lookup"),
        (r"^g_row\[\*\]\.u_mac_row\.g_slot\[\*\]\.\w+_q", "operand"),
        (r"^(g_row|acc)", "MAC row"),
        (r"^(u_drain\.|res_)", "drain"),
        (r"^(u_control\.|act_out|wgt_credit|wgt_cb_credit)", "control"),
        (r"^port ", "port"),
    )
    for pattern, label in rules:
        if re.search(pattern, group):
            return label
    return "other"


# ---------------------------------------------------------------- database
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def centre(obj):
    if isinstance(obj, odb.dbBTerm):
        box = obj.getBBox()
    else:
        box = obj.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


# ---------------------------------------------------------------- power
power = {}
if os.environ.get("POWER"):
    with open(os.environ["POWER"]) as table:
        header = table.readline().rstrip("\n").split("\t")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
    if not power:
        raise RuntimeError(f"no instance in {os.environ['POWER']}")

# ---------------------------------------------------------------- earlier stages
# STAGES lists the flow's databases in order, and those from INPUT's own
# stage on are skipped. A repeater belongs to the first earlier database that
# holds a repeater of its name. The resizer does not reuse a name within a
# session, but a later session may give a removed cell's name to a new one.
this_stage = os.path.splitext(os.path.basename(os.environ["INPUT"]))[0]
paths = os.environ.get("STAGES", "").split()
labels = [os.path.splitext(os.path.basename(path))[0] for path in paths]
if this_stage in labels:
    paths = paths[:labels.index(this_stage)]
stages = []
for path in paths:
    earlier = odb.dbDatabase.create()
    odb.read_db(earlier, path)
    names = {inst.getName() for inst in earlier.getChip().getBlock().getInsts()
             if kind(inst) in REPEATERS}
    stages.append((os.path.splitext(os.path.basename(path))[0], names))
    earlier.destroy(earlier)


def stage_of(inst):
    for label, names in stages:
        if inst.getName() in names:
            return label
    return this_stage


# ---------------------------------------------------------------- cones
def is_register(inst):
    return re.match(r"(S?DFF|SDF|DHL|DLL|ICG)", inst.getMaster().getName()) is not None


def sink_endpoints(iterm, limit=12):
    """Register groups or ports first reached forward from a logic input."""
    found = set()
    seen = set()
    frontier = [iterm.getInst()]
    for _ in range(limit):
        following = []
        for inst in frontier:
            if inst.getId() in seen:
                continue
            seen.add(inst.getId())
            for output in inst.getITerms():
                if not output.isOutputSignal() or output.getNet() is None:
                    continue
                net = output.getNet()
                for bterm in net.getBTerms():
                    found.add("port " + register_group(bterm.getName()))
                for load in net.getITerms():
                    if not load.isInputSignal():
                        continue
                    if is_register(load.getInst()):
                        found.add(register_group(load.getInst().getName()))
                    else:
                        following.append(load.getInst())
        if not following:
            break
        frontier = following
    return found


def source_registers(inst, limit=8):
    """Register groups or ports that feed a logic driver."""
    found = set()
    seen = set()
    frontier = [inst]
    for _ in range(limit):
        following = []
        for cell in frontier:
            if cell.getId() in seen:
                continue
            seen.add(cell.getId())
            for pin in cell.getITerms():
                if not pin.isInputSignal() or pin.getNet() is None:
                    continue
                if pin.getNet().getSigType() == "CLOCK":
                    continue
                source = driver(pin.getNet())
                if source is None:
                    continue
                if isinstance(source, odb.dbBTerm):
                    found.add("port " + register_group(source.getName()))
                elif is_register(source.getInst()):
                    found.add(register_group(source.getInst().getName()))
                else:
                    following.append(source.getInst())
        if not following:
            break
        frontier = following
    return found


# ---------------------------------------------------------------- roots
def root_of(inst):
    while True:
        net = data_input(inst).getNet()
        source = driver(net)
        if source is None:
            raise RuntimeError(f"net {clean(net.getName())} has no driver")
        if isinstance(source, odb.dbBTerm) or not passes(source.getInst()):
            return source
        inst = source.getInst()


def root_name(source):
    if isinstance(source, odb.dbBTerm):
        return "port " + clean(source.getName())
    return clean(source.getInst().getName())


def root_group(source):
    if isinstance(source, odb.dbBTerm):
        return "port " + register_group(source.getName())
    inst = source.getInst()
    if is_register(inst):
        return register_group(inst.getName())
    feeds = sorted(source_registers(inst))
    return "logic <- " + (" + ".join(feeds[:3]) + (" ..." if len(feeds) > 3 else "") if feeds else "constant")


def tree(source):
    """Buffers and final sinks of the net that a root drives, with the sinks
    that each buffer serves."""
    buffers = []
    served = {}

    def walk(net):
        sinks = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.append(bterm)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if passes(inst):
                following = data_output(inst).getNet()
                below = walk(following) if following is not None else []
                buffers.append(inst)
                served[inst.getId()] = below
                sinks.extend(below)
            else:
                sinks.append(iterm)
        return sinks

    return buffers, walk(source.getNet()), served


roots = {}
for inst in block.getInsts():
    if kind(inst) not in REPEATERS:
        continue
    source = root_of(inst)
    roots.setdefault(root_name(source), source)

# ---------------------------------------------------------------- nets
endpoint_cache = {}


def destination(sink):
    if isinstance(sink, odb.dbBTerm):
        return "port " + register_group(sink.getName())
    inst = sink.getInst()
    if is_register(inst):
        pin = sink.getMTerm().getName()
        group = register_group(inst.getName())
        return group + (" (scan)" if pin in ("SI", "SE") else "")
    key = inst.getId()
    if key not in endpoint_cache:
        ends = sorted(sink_endpoints(sink))
        endpoint_cache[key] = "logic -> " + (" + ".join(ends[:2]) + (" ..." if len(ends) > 2 else "")
                                             if ends else "nothing")
    return endpoint_cache[key]


def sink_unit(sink):
    target = destination(sink)
    if target.startswith("logic -> "):
        target = target[len("logic -> "):].split(" + ")[0]
    return unit(target) + (" scan" if target.endswith("(scan)") else "")


nets = []
for name, source in sorted(roots.items()):
    buffers, sinks, served = tree(source)
    points = [centre(source)] + [centre(sink) for sink in sinks]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    counts = collections.Counter(kind(inst) for inst in buffers)
    repeaters = [inst for inst in buffers if kind(inst) in REPEATERS]
    nets.append({
        "root": name,
        "group": root_group(source),
        "fanout": len(sinks),
        "hpwl": (max(xs) - min(xs)) + (max(ys) - min(ys)),
        "box": (min(xs), min(ys), max(xs), max(ys)),
        "counts": counts,
        "power": sum(power.get(clean(inst.getName()), 0.0) for inst in repeaters),
        "stages": collections.Counter((kind(inst), stage_of(inst)) for inst in repeaters),
        "destinations": collections.Counter(destination(sink) for sink in sinks),
        "units": collections.Counter(sink_unit(sink) for sink in sinks),
        "serves": [(" + ".join(sorted({sink_unit(sink) for sink in served[inst.getId()]})),
                    power.get(clean(inst.getName()), 0.0)) for inst in repeaters],
        "driver": centre(source),
        "sinks": [centre(sink) for sink in sinks],
        "repeaters": [centre(data_output(inst)) for inst in repeaters],
    })

if power:
    unpowered = [clean(inst.getName()) for inst in block.getInsts()
                 if kind(inst) in REPEATERS and clean(inst.getName()) not in power]
    if unpowered:
        print(f"{len(unpowered)} repeaters have no power figure, e.g. {unpowered[:3]}")

# ---------------------------------------------------------------- groups
groups = collections.OrderedDict()
for net in nets:
    group = groups.setdefault(net["group"], {"nets": [], "counts": collections.Counter(),
                                             "power": 0.0, "stages": collections.Counter(),
                                             "destinations": collections.Counter(),
                                             "units": collections.Counter(),
                                             "serves": collections.Counter(),
                                             "serves_power": collections.Counter()})
    group["nets"].append(net)
    group["counts"].update(net["counts"])
    group["power"] += net["power"]
    group["stages"].update(net["stages"])
    group["destinations"].update(net["destinations"])
    group["units"].update(net["units"])
    for label, watts in net["serves"]:
        group["serves"][label] += 1
        group["serves_power"][label] += watts


def repeater_count(item):
    return sum(item["counts"][name] for name in REPEATERS)


order = sorted(groups, key=lambda name: (-groups[name]["power"], -repeater_count(groups[name])))

# ---------------------------------------------------------------- report
width = core.dx() / scale
height = core.dy() / scale
lines = []
total = collections.Counter()
for inst in block.getInsts():
    if kind(inst) in REPEATERS:
        total[kind(inst)] += 1
lines.append(f"database   {os.environ['INPUT']}")
lines.append(f"power      {os.environ.get('POWER') or 'not given'}")
lines.append(f"core       {width:.2f} x {height:.2f} um")
lines.append("repeaters  " + "  ".join(f"{name} {total[name]}" for name in REPEATERS))
lines.append(f"roots      {len(nets)} nets from {len(groups)} groups")
stage_total = collections.Counter()
for net in nets:
    stage_total.update(net["stages"])
lines.append("")
lines.append("Repeaters by the stage that inserted them")
lines.append(f"  {'kind':<10} " + " ".join(f"{label:>11}" for label, _ in stages + [(this_stage, None)]))
for name in REPEATERS:
    lines.append(f"  {name:<10} " + " ".join(f"{stage_total[(name, label)]:>11}"
                                              for label, _ in stages + [(this_stage, None)]))

lines.append("")
lines.append("Groups by repeater power (per net: fanout, half-perimeter of driver and sinks)")
lines.append(f"  {'group':<58} {'nets':>5} {'slew':>5} {'wire':>5} {'rebuf':>5} {'hold':>5} "
             f"{'mW':>7} {'fanout':>7} {'hpwl':>6} {'max':>6}")
for name in order:
    group = groups[name]
    count = len(group["nets"])
    fanout = sum(net["fanout"] for net in group["nets"]) / count
    hpwl = sum(net["hpwl"] for net in group["nets"]) / count
    longest = max(net["hpwl"] for net in group["nets"])
    counts = group["counts"]
    lines.append(f"  {name[:58]:<58} {count:>5} {counts['load_slew']:>5} {counts['wire']:>5} "
                 f"{counts['rebuffer']:>5} {counts['hold']:>5} {group['power'] * 1e3:>7.4f} "
                 f"{fanout:>7.1f} {hpwl:>6.1f} {longest:>6.1f}")

top = int(os.environ.get("DETAIL", "12"))
lines.append("")
lines.append(f"Sinks of the first {top} groups")
for name in order[:top]:
    group = groups[name]
    box = [min(net["box"][0] for net in group["nets"]), min(net["box"][1] for net in group["nets"]),
           max(net["box"][2] for net in group["nets"]), max(net["box"][3] for net in group["nets"])]
    lines.append(f"  {name}")
    lines.append(f"    box x {box[0]:.1f}-{box[2]:.1f} y {box[1]:.1f}-{box[3]:.1f} um "
                 f"(y {box[1] / height:.2f}-{box[3] / height:.2f} of the core)")
    lines.append("    stages " + ", ".join(f"{k} {s} {n}" for (k, s), n in sorted(group["stages"].items())))
    lines.append("    units  " + ", ".join(f"{u} {n}" for u, n in group["units"].most_common()))
    lines.append("    repeaters by the units that they serve")
    for label, count in group["serves"].most_common():
        lines.append(f"    {count:>6}  {group['serves_power'][label] * 1e3:7.4f} mW  {label}")
    bits = collections.defaultdict(list)
    for net in group["nets"]:
        index = re.findall(r"\[(\d+)\]", net["root"])
        bits[index[-1] if index else ""].append(net)
    if 1 < len(bits) <= 8:
        lines.append("    by last index: nets, repeaters, mW, mean fanout, mean hpwl")
        for index in sorted(bits, key=lambda value: int(value)):
            part = bits[index]
            lines.append(f"    [{index}] {len(part):>4} {sum(repeater_count(net) for net in part):>5} "
                         f"{sum(net['power'] for net in part) * 1e3:7.4f} "
                         f"{sum(net['fanout'] for net in part) / len(part):6.1f} "
                         f"{sum(net['hpwl'] for net in part) / len(part):6.1f}")
    lines.append("    sinks")
    for target, count in group["destinations"].most_common(8):
        lines.append(f"    {count:>6}  {target}")

lines.append("")
lines.append("Nets with the most repeaters")
lines.append(f"  {'driver':<58} {'rep':>4} {'mW':>7} {'fanout':>7} {'hpwl':>6}")
for net in sorted(nets, key=lambda item: (-repeater_count(item), -item["power"]))[:int(os.environ.get("NETS", "30"))]:
    lines.append(f"  {net['root'][:58]:<58} {repeater_count(net):>4} {net['power'] * 1e3:>7.4f} "
                 f"{net['fanout']:>7} {net['hpwl']:>6.1f}")

text = "\n".join(lines) + "\n"
with open(os.environ["OUTPUT"], "w") as report:
    report.write(text)
print(text)

# ---------------------------------------------------------------- positions
if os.environ.get("POSITIONS"):
    picked = {name: [{key: net[key] for key in ("root", "driver", "sinks", "repeaters")}
                     for net in groups[name]["nets"]] for name in order[:top]}
    with open(os.environ["POSITIONS"], "w") as output:
        json.dump({"core": [core.xMin() / scale, core.yMin() / scale, core.xMax() / scale,
                            core.yMax() / scale],
                   "die": [0, 0, block.getDieArea().dx() / scale, block.getDieArea().dy() / scale],
                   "order": order[:top], "groups": picked}, output)
