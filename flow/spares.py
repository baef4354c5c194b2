"""Spare-cell fabric: groups of tied spare gates and scan flops, laid out after
global placement and before the scan stitch.

A group holds the cells of one of the level's group kinds (settings
spare_kinds). Its cells are named spare_gNN_MASTER_I and its ties
spare_gNN_tiehi and spare_gNN_tielo, so that later stages and the own checks
find a group by its name alone. Gate inputs are tied through the group's own
tie cells, gate outputs are left open, and gates and ties are dont_touch. The
group's flops get D from the low tie, SE on the scan enable and CLK on the
functional clock net of the flops around them, and stay free of dont_touch,
so that the stitch puts them on a chain and the tree builder takes them as
sinks. The clock tree's repair stage fixes them afterwards.

Layouts (setting spare_layout):
- grid: a regular grid over the standard-cell rows, points that land on a
  macro moved to the nearest row, more groups at the dense anchors, then
  further groups wherever a placed cell is still out of reach.
- spine: full groups in two rows along the spine between the slice rows,
  small groups in the port rows along the north and south die edges.
"""
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import level  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")


def plain(name):
    return name.replace("\\", "")


class Fabric:
    def __init__(self, db, config, report):
        self.db = db
        self.block = db.getChip().getBlock()
        self.config = config
        self.report = report
        self.dbu = self.block.getDbUnitsPerMicron()
        self.kinds = {}
        for kind, spec in config.pairs("spare_kinds"):
            pairs = level.split(spec)
            masters = []
            for name, count in zip(pairs[0::2], pairs[1::2]):
                master = db.findMaster(name)
                if master is None:
                    sys.exit(f"FAIL: spare master {name} is not in the library")
                masters.append((master, int(count)))
            self.kinds[kind] = masters
        self.tie_high_patterns = [re.compile(p) for p in level.split(config["spare_tie_high"])]
        self.supplies = {"POWER": self.block.findNet("VDD"), "GROUND": self.block.findNet("VSS")}
        if None in self.supplies.values():
            sys.exit("FAIL: no VDD or VSS net")
        self.scan_enable = self.port_net(config["scan_enable"])
        self.groups = []
        self.row_height = self.units(config.number("row_height"))
        self.site_width = self.units(config.number("site_width"))
        self.rows = [row.getBBox() for row in self.block.getRows()]
        self.flops = [inst for inst in self.block.getInsts()
                      if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                      and inst.getMaster().getType() == "CORE" and inst.findITerm("CLK") is not None]
        self.regions = [(group, next(iter(group.getRegion().getBoundaries())))
                        for group in self.block.getGroups() if group.getRegion() is not None]

    def units(self, microns):
        return int(round(float(microns) * self.dbu))

    def microns(self, value):
        return value / self.dbu

    def port_net(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None:
            sys.exit(f"FAIL: no port {name}")
        net = bterm.getNet()
        if net is None:
            net = odb.dbNet_create(self.block, name)
            bterm.connect(net)
        return net

    # PLACES
    def on_rows(self, x, y):
        """The nearest point on a standard-cell row, or None without rows."""
        best = None
        for box in self.rows:
            px = min(max(x, box.xMin()), box.xMax() - 1)
            py = min(max(y, box.yMin()), box.yMax() - 1)
            distance = abs(px - x) + abs(py - y)
            if best is None or distance < best[0]:
                best = (distance, px, py)
        return None if best is None else (best[1], best[2])

    def fence_at(self, x, y):
        for group, box in self.regions:
            if box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax():
                return group
        return None

    def clock_net(self, x, y):
        """The clock port's net of the flops nearest to the point: the functional,
        ungated clock of the logic around the group."""
        nearest = sorted(self.flops, key=lambda inst: abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y))
        votes = {}
        for inst in nearest[:16]:
            port = clock_port(inst)
            if port is not None:
                votes[port] = votes.get(port, 0) + 1
        if not votes:
            sys.exit(f"FAIL: no clocked flop near {self.microns(x):.2f} {self.microns(y):.2f}")
        return self.port_net(max(votes, key=votes.get))

    # GROUPS
    def connect_supplies(self, inst):
        for iterm in inst.getITerms():
            net = self.supplies.get(iterm.getSigType())
            if net is not None:
                iterm.connect(net)

    def add_group(self, kind, x, y, reason):
        """Creates a group of the kind, its cells packed in three rows about the point."""
        index = len(self.groups)
        prefix = f"spare_g{index:02d}"
        fence = self.fence_at(x, y)
        ties = {}
        for polarity, setting in (("high", "tie_high"), ("low", "tie_low")):
            master_name, pin = level.split(self.config[setting])
            tie = odb.dbInst_create(self.block, self.db.findMaster(master_name), f"{prefix}_tie{polarity[:2]}")
            net = odb.dbNet_create(self.block, f"{prefix}_{polarity}")
            tie.findITerm(pin).connect(net)
            ties[polarity] = (tie, net)

        cells = [ties["high"][0], ties["low"][0]]
        clock = None
        for master, count in self.kinds[kind]:
            if master.getName().startswith("TIE"):
                continue
            for i in range(count):
                inst = odb.dbInst_create(self.block, master, f"{prefix}_{master.getName().split('_ASAP7')[0]}_"
                                         f"{master.getName().rsplit('_', 1)[1]}_{i}")
                if SCAN_FLOP.match(master.getName()):
                    clock = clock or self.clock_net(x, y)
                    inst.findITerm("D").connect(ties["low"][1])
                    inst.findITerm("SE").connect(self.scan_enable)
                    inst.findITerm("CLK").connect(clock)
                else:
                    polarity = "high" if any(p.search(master.getName()) for p in self.tie_high_patterns) else "low"
                    for mterm in master.getMTerms():
                        if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT":
                            inst.findITerm(mterm.getName()).connect(ties[polarity][1])
                cells.append(inst)

        # Three rows of cells about the point; the legalizer settles them.
        width = sum(inst.getMaster().getWidth() for inst in cells)
        row_width = width // 3 + self.site_width * 4
        cx, cy = x - row_width // 2, y - self.row_height
        start = cx
        for inst in cells:
            if cx + inst.getMaster().getWidth() > start + row_width:
                cx = start
                cy += self.row_height
            inst.setLocation(cx, cy)
            cx += inst.getMaster().getWidth()
            inst.setPlacementStatus("PLACED")
            inst.setSourceType("USER")
            self.connect_supplies(inst)
            if not SCAN_FLOP.match(inst.getMaster().getName()):
                inst.setDoNotTouch(True)
            if fence is not None:
                fence.addInst(inst)
        for _, net in ties.values():
            net.setDoNotTouch(True)
        self.groups.append((prefix, kind, x, y))
        where = f" in fence {fence.getName()}" if fence is not None else ""
        self.report.write(f"{prefix} {kind} {len(cells)} cells at {self.microns(x):.2f} {self.microns(y):.2f}"
                          f"{where}: {reason}\n")

    # REACH
    def std_cells(self):
        return [inst for inst in self.block.getInsts()
                if inst.isPlaced() and not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"
                and not inst.getName().startswith("spare_") and not inst.getMaster().getName().startswith("TAPCELL")]

    @staticmethod
    def centres(cells):
        return [((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) // 2)
                for inst in cells]

    def out_of_reach(self, points, reach, kinds):
        centres = [(x, y) for _, kind, x, y in self.groups if kind in kinds]
        return [(px, py) for px, py in points
                if not centres or min(abs(px - x) + abs(py - y) for x, y in centres) > reach]

    def fill_reach(self, points, reach, kind):
        """Adds groups until every point is in reach: each at the middle of the
        out-of-reach points around the first one left."""
        for _ in range(200):
            far = self.out_of_reach(points, reach, {kind})
            if not far:
                return
            x0, y0 = far[0]
            near = [(x, y) for x, y in far if abs(x - x0) + abs(y - y0) <= reach]
            x = sum(p[0] for p in near) // len(near)
            y = sum(p[1] for p in near) // len(near)
            point = self.on_rows(x, y)
            self.add_group(kind, point[0], point[1],
                           f"{len(far)} cells beyond {self.microns(reach):.0f} um, {len(near)} of them here")
        sys.exit("FAIL: reach not met after 200 added groups")


def clock_port(inst):
    """The clock port behind a flop's clock pin, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(16):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        clock_pin = driver.findITerm("CLK") or driver.findITerm("A")
        net = clock_pin.getNet() if clock_pin is not None else None
    return None


def anchor_location(block, anchor):
    """Centre of the named instances, or of the cells that drive their named pins."""
    patterns = level.split(anchor)
    found = [inst for inst in block.getInsts() if re.search(patterns[0], plain(inst.getName()))]
    if len(patterns) > 1:
        drivers = []
        for inst in found:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and re.search(patterns[1], iterm.getMTerm().getName()):
                    drivers += [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        found = drivers
    if not found:
        sys.exit(f"FAIL: spare anchor {anchor} matches no instance")
    x = sum(inst.getLocation()[0] for inst in found) // len(found)
    y = sum(inst.getLocation()[1] for inst in found) // len(found)
    return x, y, len(found)


def grid_layout(fabric, config):
    block = fabric.block
    core = block.getCoreArea()
    pitch_x, pitch_y = (fabric.units(value) for value in level.split(config["spare_pitch"]))
    columns = math.ceil(core.dx() / pitch_x)
    rows = math.ceil(core.dy() / pitch_y)
    step_x, step_y = core.dx() / columns, core.dy() / rows
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    for j in range(rows):
        for i in range(columns):
            x = int(core.xMin() + (i + 0.5) * step_x)
            y = int(core.yMin() + (j + 0.5) * step_y)
            on_macro = any(box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax() for box in macros)
            point = fabric.on_rows(x, y)
            if point is None:
                continue
            fabric.add_group("full", point[0], point[1],
                             f"grid {i},{j}" + (", moved off a macro" if on_macro else ""))

    # Where the known changes land, groups stand beside the logic as well.
    for anchor, spec in config.pairs("spare_dense_anchors"):
        x, y, matched = anchor_location(block, spec)
        point = fabric.on_rows(x, y)
        fabric.add_group("fast", point[0], point[1], f"dense at {anchor}, beside {matched} cells")

    fabric.fill_reach(fabric.centres(fabric.std_cells()), fabric.units(config.number("spare_reach")), "full")


def spine_layout(fabric, config):
    block = fabric.block
    die = block.getDieArea()
    core = block.getCoreArea()
    slices = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    middle = (die.yMin() + die.yMax()) // 2
    south = max(box.yMax() for box in slices if box.yMax() <= middle)
    north = min(box.yMin() for box in slices if box.yMin() >= middle)
    height = north - south
    pitch = fabric.units(config.number("spare_spine_pitch"))
    columns = math.ceil(core.dx() / pitch)
    step = core.dx() / columns
    for j, fraction in enumerate((0.25, 0.75)):
        y = int(south + fraction * height)
        for i in range(columns):
            # The two rows are staggered by half a step.
            x = int(core.xMin() + (i + 0.25 + 0.5 * j) * step)
            point = fabric.on_rows(x, y)
            fabric.add_group("full", point[0], point[1], f"spine row {j} column {i}")

    edge_pitch = fabric.units(config.number("spare_edge_pitch"))
    columns = math.ceil(core.dx() / edge_pitch)
    step = core.dx() / columns
    south_edge = min(box.yMin() for box in slices)
    north_edge = max(box.yMax() for box in slices)
    for name, y in (("south", (core.yMin() + south_edge) // 2), ("north", (north_edge + core.yMax()) // 2)):
        for i in range(columns):
            x = int(core.xMin() + (i + 0.5) * step)
            point = fabric.on_rows(x, y)
            fabric.add_group("small", point[0], point[1], f"{name} port row column {i}")

    # The port buffers come after the fabric and stand at their pins, so the
    # pins on the spine's edge count as cells too.
    spine = [inst for inst in fabric.std_cells() if south <= inst.getBBox().yMin() and inst.getBBox().yMax() <= north]
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - 1)
        y = (box.yMin() + box.yMax()) // 2
        if south <= y <= north:
            pins.append((x, y))
    fabric.fill_reach(fabric.centres(spine) + pins, fabric.units(config.number("spare_reach")), "full")


def main():
    source, target = sys.argv[1:3]
    config = level.load()
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    with open(os.path.join(os.environ["BUILD_DIR"], "reports", "spares.rpt"), "w") as report:
        fabric = Fabric(db, config, report)
        layout = config["spare_layout"]
        {"grid": grid_layout, "spine": spine_layout}[layout](fabric, config)
        cells = sum(1 for inst in fabric.block.getInsts() if inst.getName().startswith("spare_g"))
        report.write(f"groups {len(fabric.groups)}, spare cells {cells}\n")
    odb.write_db(db, target)


main()
