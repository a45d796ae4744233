"""Floorplan, scan and layout check of the placed or routed design."""

import os
import re
import subprocess
import sys

import odb

SETTINGS_DUMP = r"""
source flow/settings/common.tcl
load_settings floorplan pdn global_place place
foreach name {aspect_ratio utilization cell_area core_margin west_zone_min pin_channel macro_halo
              keepout_size keepout_halo clock_corridor part_quadrant max_signal_layer
              scan_enable_port scan_in_ports scan_out_ports strap_m5 dont_use_cells max_utilization} {
  puts "$name\t[set $name]"
}
"""

FAILURES = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        FAILURES.append(name)


def read_settings():
    result = subprocess.run(["tclsh"], input=SETTINGS_DUMP, capture_output=True, text=True, check=False)
    if result.returncode:
        raise RuntimeError(f"settings unreadable: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        if line.startswith("Settings override"):
            print(line)
            continue
        name, value = line.split("\t", 1)
        settings[name] = value
    return settings


def plain(name):
    return name.replace("\\", "")


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def inside(box, area):
    return box[0] >= area[0] and box[1] >= area[1] and box[2] <= area[2] and box[3] <= area[3]


def edges(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    return database


class Floorplan:
    """Zones of the plan in database units, derived from the core and the settings."""

    def __init__(self, block, settings):
        self.dbu = block.getDbUnitsPerMicron()
        self.core = edges(block.getCoreArea())
        self.die = edges(block.getDieArea())
        width = self.core[2] - self.core[0]
        self.centre_x = self.core[0] + width // 2
        keepout_width, keepout_height = (float(v) for v in settings["keepout_size"].split())
        halo = float(settings["keepout_halo"])
        corridor = float(settings["clock_corridor"])
        self.keepout = self.box(-keepout_width / 2 - halo, None, keepout_width / 2 + halo, keepout_height + halo)
        self.gap_west = self.centre_x - self.um(keepout_width / 2 + halo + corridor)
        self.gap_east = self.centre_x + self.um(keepout_width / 2 + halo + corridor)
        self.west_corridor = (self.gap_west, self.core[1], self.gap_west + self.um(corridor),
                              self.core[1] + self.um(keepout_height + halo))
        self.east_corridor = (self.gap_east - self.um(corridor), self.core[1], self.gap_east,
                              self.core[1] + self.um(keepout_height + halo))
        data = block.getDb().findMaster("fakeram_256x128")
        self.data_height = data.getHeight()
        quadrant = 4 * data.getWidth() + 2 * self.um(float(settings["pin_channel"]))
        self.west_zone_end = self.gap_west - quadrant
        self.east_zone_start = self.gap_east + quadrant

    def um(self, value):
        return int(round(value * self.dbu))

    def box(self, x1, y1, x2, y2):
        bottom = self.die[1] if y1 is None else self.core[1] + self.um(y1)
        return (self.centre_x + self.um(x1), bottom, self.centre_x + self.um(x2), self.core[1] + self.um(y2))


def check_outline(block, settings, plan, floorplan_block):
    width = plan.core[2] - plan.core[0]
    height = plan.core[3] - plan.core[1]
    ratio = width / height
    target = float(settings["aspect_ratio"])
    report("outline", abs(ratio - target) < 0.01 and width > height,
           f"core {width / plan.dbu:.3f} x {height / plan.dbu:.3f} um, ratio {ratio:.3f} (plan {target})")

    # Utilization at the floorplan: synthesized cells at their scan twins' area, and macros
    macros = cells = 0.0
    source = floorplan_block or block
    for inst in source.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / plan.dbu / plan.dbu
        if master.isBlock():
            macros += area
        elif floorplan_block is not None:
            twin = scan_twin(master.getName())
            if twin and not plain(inst.getName()).startswith(tuple(s + "." for s in RESET_SYNCS)):
                twin_master = block.getDb().findMaster(twin)
                area = twin_master.getWidth() * twin_master.getHeight() / plan.dbu / plan.dbu
            cells += area
    if settings["cell_area"] != "measured":
        cells = float(settings["cell_area"])
    core_area = width * height / plan.dbu / plan.dbu
    utilization = 100 * (cells + macros) / core_area
    target = 100 * float(settings["utilization"])
    report("utilization", abs(utilization - target) <= 1.5,
           f"{utilization:.1f}% at the floorplan (cells {cells:.0f} um2, macros {macros:.0f} um2), plan {target:.0f}%")

    # Utilization of the database itself: cells and macros, without taps, fill and decaps
    cells = physical = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / plan.dbu / plan.dbu
        if master.getType() in PHYSICAL_ONLY:
            physical += area
        else:
            cells += area
    utilization = 100 * cells / core_area
    limit = float(settings["max_utilization"])
    report("cell utilization", utilization <= limit,
           f"{utilization:.1f}% of the core in cells and macros ({cells:.0f} um2), at most {limit:.0f}%; "
           f"{100 * (cells + physical) / core_area:.1f}% with taps, fill and decaps")


# Cells with no function, left out of the utilization and the Vt share
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER")


def check_threshold_mix(block):
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_ONLY:
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", master.getName())
        if match is None:
            raise RuntimeError(f"no threshold voltage in the name of {master.getName()}")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    share = {vt: 100 * count / total for vt, count in counts.items()} if total else {}
    slvt = share.get("SL", 0.0)
    report("SLVT share", total > 0 and slvt <= 32.0,
           f"{slvt:.1f}% of {total} cells are SLVT, at most 32% (LVT {share.get('L', 0.0):.1f}%, "
           f"RVT {share.get('R', 0.0):.1f}%); taps, fill and decaps not counted")


def scan_twin(name):
    match = re.match(r"^DFF([HL])QN?x(\d)_ASAP7_75t_(\w+)$", name)
    return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}" if match else ""


def check_keepout(block, plan):
    area = plan.keepout
    intruders = [plain(i.getName()) for i in block.getInsts() if overlaps(edges(i.getBBox()), area)]
    report("keep-out cells", not intruders,
           f"{len(intruders)} instances in the keep-out and halo" + (f", first {intruders[0]}" if intruders else ""))

    blocked = any(inside((area[0], plan.core[1], area[2], area[3]), edges(b.getBBox())) for b in block.getBlockages())
    report("keep-out placement blockage", blocked, "a placement blockage covers the keep-out and halo")

    tech = block.getDb().getTech()
    missing = []
    for level in range(1, 8):
        layer = tech.findLayer(f"M{level}")
        if not any(o.getBBox().getTechLayer() == layer and inside(area, edges(o.getBBox()))
                   for o in block.getObstructions()):
            missing.append(f"M{level}")
    report("keep-out routing blockage", not missing,
           "M1 to M7 blocked over the keep-out and halo" if not missing else f"no blockage on {' '.join(missing)}")

    wires = []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        shapes = special_shapes(net) + (routed_shapes(net) if supply else [])
        for layers, box in shapes:
            low = [n for n in layers if metal_level(n) <= 7]
            if overlaps(box, area) and (low or not supply):
                wires.append(f"{plain(net.getName())} on {'/'.join(low or layers)}")
    wires += ROUTING.in_keepout
    for fill in block.getFills():
        if metal_level(fill.getTechLayer().getName()) <= 7 and overlaps(edges(fill.getRect()), area):
            wires.append(f"fill on {fill.getTechLayer().getName()}")
    report("keep-out wires", not wires and ROUTING.ready,
           ROUTING.unready("keep-out wires") if not ROUTING.ready
           else f"only M8 and M9 power crosses the keep-out{ROUTING.scope}" if not wires
           else f"{len(wires)} shapes, first {wires[0]}")

    rows = [r.getName() for r in block.getRows() if overlaps(edges(r.getBBox()), area)]
    report("keep-out rows", not rows, f"{len(rows)} rows cross the keep-out and halo")


def shape_via_layers(shape):
    via = shape.getTechVia() or shape.getBlockVia()
    return [via.getBottomLayer(), via.getTopLayer()] if via else []


def metal_level(name):
    """Metal level of a layer name, 0 for a cut or any other layer."""
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 0


def special_shapes(net):
    """Metal layers and box of each special wire and via of a net."""
    shapes = []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                layers = [layer.getName() for layer in shape_via_layers(shape)]
            else:
                layers = [shape.getTechLayer().getName()]
            shapes.append((layers, edges(shape)))
    return shapes


def routed_shapes(net):
    """Metal layers and box of each routed segment and via of a net; a via counts on both its layers."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            else:
                layers = [shape.layer.getName()]
            shapes.append((layers, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


class Routing:
    """Whether the signal routing that the routing checks need is in the database."""

    def __init__(self, block, stage):
        self.stage = stage
        connected = [n for n in block.getNets() if n.getSigType() not in ("POWER", "GROUND")
                     and len(n.getITerms()) + len(n.getBTerms()) >= 2]
        self.unrouted = [plain(n.getName()) for n in connected if n.getWire() is None]
        self.connected = len(connected)
        self.ready = stage == "placed" or len(self.unrouted) < self.connected
        self.scope = " (placed stage: power grid, pins and fill only)" if stage == "placed" else ""
        self.in_keepout = []
        self.above = []

    def scan(self, block, keepout, top):
        """Decode every signal wire once, for the keep-out and the layer checks."""
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            high = None
            for layers, box in routed_shapes(net):
                if overlaps(box, keepout):
                    self.in_keepout.append(f"{plain(net.getName())} on {'/'.join(layers)}")
                above = [n for n in layers if metal_level(n) > top]
                if above and high is None:
                    high = f"{plain(net.getName())} on {above[0]}"
            if high:
                self.above.append(high)

    def unready(self, check):
        return f"could not run: no signal net is routed, so {check} needs a routed database or --stage placed"


ROUTING = None


def check_routed(block):
    if ROUTING.stage == "placed":
        print(f"info  routed nets: not checked, placed stage ({ROUTING.connected} connected signal nets)")
        return
    report("routed nets", not ROUTING.unrouted,
           f"{ROUTING.connected} connected signal nets, {len(ROUTING.unrouted)} without routing"
           + (f", first {ROUTING.unrouted[0]}" if ROUTING.unrouted else ""))


def check_supply_layers(block):
    allowed = {"M1", "M2", "M5", "M8", "M9"}
    dbu = block.getDbUnitsPerMicron()
    stray = []
    patches = set()
    supplies = [n for n in block.getNets() if n.getSigType() in ("POWER", "GROUND")]
    for net in supplies:
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() in allowed:
                    continue
                # Pass over the landing pads that the grid generator puts in its via stacks, which stay
                # within the width of the strap above
                name = shape.getTechLayer().getName()
                if shape.getWireShapeType() == "DRCFILL" and max(shape.getDX(), shape.getDY()) <= 2 * dbu:
                    patches.add(name)
                    continue
                stray.append(f"{plain(net.getName())} {shape.getWireShapeType().lower()} on {name} at "
                             f"({shape.xMin() / dbu:.1f}, {shape.yMin() / dbu:.1f})")
        for layers, box in routed_shapes(net):
            if len(layers) == 1 and layers[0] not in allowed:
                stray.append(f"{plain(net.getName())} routed on {layers[0]} at ({box[0] / dbu:.1f}, {box[1] / dbu:.1f})")
    report("supply layers", bool(supplies) and not stray,
           "no supply net" if not supplies else f"{len(stray)} supply wires elsewhere, first {stray[0]}" if stray
           else f"{len(supplies)} supply nets on {' '.join(sorted(allowed))} only, with via-stack pads on "
                f"{' '.join(sorted(patches)) or 'no other layer'}")


def check_corridor(block, plan):
    for label, corridor in (("west", plan.west_corridor), ("east", plan.east_corridor)):
        rows = [r for r in block.getRows() if overlaps(edges(r.getBBox()), corridor)]
        nets = set()
        for name in ("VDD", "VSS"):
            net = block.findNet(name)
            for swire in net.getSWires() if net else []:
                for shape in swire.getWires():
                    if not shape.isVia() and shape.getTechLayer().getName() == "M5" \
                            and corridor[0] <= shape.xMin() and shape.xMax() <= corridor[2] \
                            and shape.yMin() <= corridor[1] + plan.um(1) and shape.yMax() >= corridor[3]:
                        nets.add(name)
        report(f"clock corridor {label}", bool(rows) and nets == {"VDD", "VSS"},
               f"{len(rows)} rows and M5 straps of {' '.join(sorted(nets)) or 'no net'} beside the keep-out")


def pin_box(bterm):
    boxes = [edges(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    layer = max(box.getTechLayer().getRoutingLevel() for pin in bterm.getBPins() for box in pin.getBoxes())
    x1 = min(b[0] for b in boxes)
    y1 = min(b[1] for b in boxes)
    x2 = max(b[2] for b in boxes)
    y2 = max(b[3] for b in boxes)
    return (x1, y1, x2, y2), layer


def side(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


PIN_RULES = [
    (r"^lnk_rx_", "west", "north half"),
    (r"^lnk_tx_", "west", "south half"),
    (r"^emu_(in|out)_", "east", None),
    (r"^(cfg_|stop_|scan_|test_mode$)", "north", None),
    (r"^clk_core$", "south", "west corridor"),
    (r"^clk_cfg$", "south", "east corridor"),
    (r"^clk_emu$", "south", "east zone"),
    (r"^rst_", "south", None),
]


def check_pins(block, plan, settings):
    die = plan.die
    mid_y = (die[1] + die[3]) // 2
    wrong = []
    unmatched = []
    top_level = int(settings["max_signal_layer"].lstrip("M"))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box, level = pin_box(bterm)
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        if level > top_level:
            wrong.append(f"{name} on routing level {level}")
        rule = next((r for r in PIN_RULES if re.search(r[0], name)), None)
        if rule is None:
            unmatched.append(name)
            continue
        found = side(box, die)
        centre_x = (box[0] + box[2]) // 2
        centre_y = (box[1] + box[3]) // 2
        place_ok = {
            None: True,
            "north half": centre_y >= mid_y,
            "south half": centre_y < mid_y,
            "west corridor": plan.west_corridor[0] <= centre_x <= plan.west_corridor[2],
            "east corridor": plan.east_corridor[0] <= centre_x <= plan.east_corridor[2],
            "east zone": centre_x >= plan.east_zone_start,
        }[rule[2]]
        if found != rule[1] or not place_ok:
            wrong.append(f"{name} on the {found} edge at ({centre_x / plan.dbu:.1f}, {centre_y / plan.dbu:.1f})")
        if found == "south" and plan.keepout[0] <= centre_x <= plan.keepout[2]:
            wrong.append(f"{name} under the keep-out")
    wrong += [f"{name} has no edge in the plan" for name in unmatched]
    report("pin sides", not wrong, "every port on its interface's edge" if not wrong
           else f"{len(wrong)} misplaced, first {wrong[0]}")


def pin_side_of(inst, pattern):
    """Mean pin centre of the instance's pins that match, relative to the instance's box centre."""
    box = edges(inst.getBBox())
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL" or not re.match(pattern, iterm.getMTerm().getName()):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    if not xs:
        return None
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    return ("west" if sum(xs) / len(xs) < centre_x else "east", "south" if sum(ys) / len(ys) < centre_y else "north")


def check_macros(block, plan, settings):
    tech = block.getDb().getTech()
    grid = tech.getManufacturingGrid()
    quadrants = dict(zip(settings["part_quadrant"].split()[0::2], settings["part_quadrant"].split()[1::2]))
    channel = plan.um(float(settings["pin_channel"]))
    centre_low = plan.core[1] + plan.data_height
    centre_high = plan.core[3] - plan.data_height
    problems = []
    by_quadrant = {}
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    for inst in macros:
        name = plain(inst.getName())
        master = inst.getMaster().getName()
        box = edges(inst.getBBox())
        x, y = inst.getOrigin()
        if x % grid or y % grid:
            problems.append(f"{name} off the manufacturing grid")
        if not inside(box, plan.core):
            problems.append(f"{name} outside the core")
        pins = pin_side_of(inst, r"^(rd_out|rdata_out)")
        north = (box[1] + box[3]) / 2 > (plan.core[1] + plan.core[3]) / 2
        if master == "fakeram_256x128":
            part = re.search(r"part\[(\d+)\]", name).group(1)
            quadrant = quadrants.get(part)
            in_west = box[2] <= plan.gap_west
            in_east = box[0] >= plan.gap_east
            placed_in = ("N" if north else "S") + ("W" if in_west else "E" if in_east else "?")
            if placed_in != quadrant:
                problems.append(f"{name} in quadrant {placed_in}, plan {quadrant}")
            allowed = {"R0", "MY"} if north else {"MX", "R180"}
            if inst.getOrient() not in allowed:
                problems.append(f"{name} orientation {inst.getOrient()}")
            if pins is None or pins[1] != ("south" if north else "north"):
                problems.append(f"{name} read pins face away from the centre channel")
            by_quadrant.setdefault(placed_in, []).append((box, pin_side_of(inst, r"^(rd_out|wd_in|addr_in)")[0], name))
        elif master == "fakeram7_256x34":
            if box[2] > plan.west_zone_end + plan.um(0.5):
                problems.append(f"{name} outside the west zone")
            if pins is None or pins[0] != "west" or pins[1] != ("south" if north else "north"):
                problems.append(f"{name} pins {pins}, plan west and toward the centre channel")
        elif master == "fakeram7_64x256":
            if box[0] < plan.gap_west or box[2] > plan.gap_east:
                problems.append(f"{name} outside the PLL gap")
            bank = re.search(r"bank\[(\d+)\]", name).group(1)
            if (bank == "0") == north or (bank == "0" and box[1] < plan.keepout[3]):
                problems.append(f"{name} on the wrong side of the centre channel")
        elif master == "fakeregfile_64x64":
            if box[1] < centre_low or box[3] > centre_high or box[2] > plan.gap_west:
                problems.append(f"{name} outside the west part of the centre channel")
        else:
            problems.append(f"{name} is an unexpected macro {master}")
    counts = {m: sum(1 for i in macros if i.getMaster().getName() == m)
              for m in ("fakeram_256x128", "fakeram7_256x34", "fakeram7_64x256", "fakeregfile_64x64")}
    if list(counts.values()) != [16, 4, 2, 1]:
        problems.append(f"macro counts {counts}")

    # Each quadrant is two facing pairs across pin channels, back to back in the middle
    for quadrant, members in by_quadrant.items():
        members.sort()
        sides = [m[1] for m in members]
        gaps = [members[k + 1][0][0] - members[k][0][2] for k in range(len(members) - 1)]
        if sides != ["east", "west", "east", "west"] or len(gaps) != 3 or \
                abs(gaps[0] - channel) > plan.um(0.2) or abs(gaps[2] - channel) > plan.um(0.2) or gaps[1] > plan.um(0.2):
            problems.append(f"quadrant {quadrant} pins {sides}, gaps {[round(g / plan.dbu, 3) for g in gaps]} um")
    report("macros", not problems,
           f"{len(macros)} macros in their zones and orientations" if not problems
           else f"{len(problems)} problems, first {problems[0]}")


def check_layers(block, settings):
    top = settings["max_signal_layer"]
    report("signal layer limit", top == "M7", f"flow routes signals up to {top}")
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getSWires():
            high.append(f"{plain(net.getName())} has special wires")
    high += ROUTING.above
    report("signal wires", not high and ROUTING.ready,
           ROUTING.unready("signal wires") if not ROUTING.ready
           else f"no signal wire above {top}{ROUTING.scope}" if not high
           else f"{len(high)} nets, first {high[0]}")


RESET_SYNCS = []


def clock_port(iterm):
    for _ in range(100):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"^(BUF|INV|HB|CKINV)", master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def check_scan(block, settings):
    in_sync = tuple(s + "." for s in RESET_SYNCS)
    plain_flops = []
    scan_flops = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = plain(inst.getName())
        if re.match(r"^(DFF|DLL|DHL|ASYNC_DFF)", master) and not name.startswith(in_sync):
            plain_flops.append(f"{name} ({master})")
        if master.startswith("SDF"):
            scan_flops.append(inst)
    report("scan flip-flops", not plain_flops and bool(scan_flops),
           f"{len(scan_flops)} scan flip-flops, {len(plain_flops)} plain ones outside the reset synchronizers"
           + (f", first {plain_flops[0]}" if plain_flops else ""))

    enable = settings["scan_enable_port"]
    loose = [plain(f.getName()) for f in scan_flops if source_port(f.findITerm("SE")) != enable]
    report("scan enable", not loose, f"SE of every scan flip-flop driven from {enable}"
           if not loose else f"{len(loose)} flops driven otherwise, first {loose[0]}")

    # Walk each chain from its scan_in port, through any buffers that repair put on the way
    chained = set()
    problems = []
    pattern_in = rf"^{settings['scan_in_ports']}\[\d+\]$"
    pattern_out = rf"^{settings['scan_out_ports']}\[\d+\]$"
    chain_ports = sorted((b for b in block.getBTerms() if re.match(pattern_in, b.getName())),
                         key=lambda b: int(re.search(r"\[(\d+)\]", b.getName()).group(1)))
    lengths = []
    for port in chain_ports:
        net = port.getNet()
        length = 0
        clocks = set()
        last = None
        while net is not None:
            following, _ = reach(net)
            if len(following) != 1:
                break
            flop = following[0].getInst()
            if flop.getId() in chained:
                problems.append(f"chain from {port.getName()} loops")
                break
            chained.add(flop.getId())
            clocks.add(clock_port(flop.findITerm("CLK")))
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
        if last is None:
            problems.append(f"{port.getName()} starts no chain")
            continue
        if len(clocks) > 1:
            problems.append(f"chain from {port.getName()} crosses clocks {sorted(map(str, clocks))}")
        if "meta_q" in last.getName():
            problems.append(f"chain from {port.getName()} ends on {plain(last.getName())}")
        _, ports = reach(net)
        if not any(re.match(pattern_out, name) for name in ports):
            problems.append(f"chain from {port.getName()} reaches no {settings['scan_out_ports']} port")
    unchained = [plain(f.getName()) for f in scan_flops if f.getId() not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    report("scan chains", not problems,
           f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, one clock each"
           if not problems else f"{len(problems)} problems, first {problems[0]}")


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def reach(net):
    """The SI pins and the ports that a net reaches, directly or through buffers."""
    pins, ports, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports.extend(b.getName() for b in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                pins.append(iterm)
            elif is_buffer(inst) and inst.findITerm("Y").getNet() is not None:
                pending.append(inst.findITerm("Y").getNet())
    return pins, ports


def source_port(iterm):
    """The port that drives a pin, directly or through buffers."""
    for _ in range(100):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None or not is_buffer(driver.getInst()):
            return None
        iterm = driver.getInst().findITerm("A")
    return None


def main():
    global ROUTING
    arguments = sys.argv[1:]
    stage = "routed"
    if arguments[:1] == ["--stage"]:
        stage = arguments[1] if len(arguments) > 1 else ""
        arguments = arguments[2:]
    if stage not in ("placed", "routed") or not arguments:
        print("usage: check_floorplan.py [--stage placed|routed] DATABASE [FLOORPLAN.odb]")
        return 2
    placed_path = arguments[0]
    floorplan_path = arguments[1] if len(arguments) > 1 else None
    print(f"Checking {placed_path} at the {stage} stage against the floorplan settings")
    settings = read_settings()
    build = os.path.dirname(placed_path)
    with open(os.path.join(build, "reset_syncs.txt")) as handle:
        RESET_SYNCS.extend(line.strip() for line in handle if line.strip())

    placed = load(placed_path).getChip().getBlock()
    floorplan = load(floorplan_path).getChip().getBlock() if floorplan_path else None
    plan = Floorplan(placed, settings)
    ROUTING = Routing(placed, stage)
    ROUTING.scan(placed, plan.keepout, int(settings["max_signal_layer"].lstrip("M")))

    check_outline(placed, settings, plan, floorplan)
    check_threshold_mix(placed)
    check_routed(placed)
    check_keepout(placed, plan)
    check_corridor(placed, plan)
    check_pins(placed, plan, settings)
    check_macros(placed, plan, settings)
    check_layers(placed, settings)
    check_supply_layers(placed)
    check_scan(placed, settings)

    if FAILURES:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(FAILURES)}")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL  check could not run: {type(error).__name__}: {error}")
        print("FLOORPLAN CHECK FAILED")
        sys.exit(1)
