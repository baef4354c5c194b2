import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import level  # noqa: E402
import top_pins  # noqa: E402


def fail(message):
    sys.exit(f"FAIL: {message}")


def plain(name):
    """Instance names keep the netlist's escapes, which patterns leave out."""
    return name.replace("\\", "")


# SLICES
def find_slices(block, config):
    pattern = re.compile(config["slice_pattern"])
    slices = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != config["macro_master"]:
            continue
        match = pattern.search(plain(inst.getName()))
        if not match:
            fail(f"slice {inst.getName()} does not match {config['slice_pattern']}")
        slices[int(match.group(1))] = inst
    expected = sorted(int(s) for _, members in config.pairs("slice_rows") for s in level.split(members))
    if sorted(slices) != expected:
        fail(f"slices found {sorted(slices)}, rows name {expected}")
    return slices


def place_slices(block, config, slices, units):
    """Two rows of four, each a strip of port-buffer rows and a halo from the core's edge."""
    core = block.getCoreArea()
    row = units(config.number("row_height"))
    inset = int(config["edge_rows"]) * row + units(config.number("macro_halo_y"))
    grid = units(config.number("slice_grid"))
    pitch = units(config.number("column_pitch"))
    west = core.xMin() + units(config.number("slice_west"))
    for orient, members in config.pairs("slice_rows"):
        for column, s in enumerate(int(s) for s in level.split(members)):
            inst = slices[s]
            height = inst.getMaster().getHeight()
            x = west + column * pitch
            y = core.yMax() - inset - height if orient == "R0" else core.yMin() + inset
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            box = inst.getBBox()
            if box.xMin() != x or box.yMin() != y:
                fail(f"slice {s} landed at {box.xMin()} {box.yMin()}, not {x} {y}")
            if x % grid or (y - core.yMin()) % row:
                fail(f"slice {s} is off the site, track or row grid")

    width = next(iter(slices.values())).getMaster().getWidth()
    channel = pitch - width
    limit = units(10.0)
    if channel > limit or channel < 2 * units(config.number("macro_halo_x")):
        fail(f"channels of {channel / units(1.0):.3f} um, at most 10 um and more than two halos")

    north = min(inst.getBBox().yMin() for inst in slices.values() if inst.getOrient() == "R0")
    south = max(inst.getBBox().yMax() for inst in slices.values() if inst.getOrient() == "MX")
    return channel, south, north


# M6 OVER THE SLICES
# The top reads the slice without its M6 obstructions and lays them over each
# copy as blockages of its own. Read from the abstract, they also close M7
# over the slice in the global router, which leaves the scheduler wires that
# cross the south row without a track.
def block_slice_m6(block, config, slices, units):
    layer = block.getDb().getTech().findLayer("M6")
    rects = level.lef_obstructions(config["slice_lef"], "M6")
    if not rects:
        fail(f"no M6 obstructions in {config['slice_lef']}")
    for inst in slices.values():
        box = inst.getBBox()
        for x0, y0, x1, y1 in (tuple(units(value) for value in rect) for rect in rects):
            if inst.getOrient() == "R0":
                low, high = box.yMin() + y0, box.yMin() + y1
            elif inst.getOrient() == "MX":
                low, high = box.yMax() - y1, box.yMax() - y0
            else:
                fail(f"slice {inst.getName()} stands {inst.getOrient()}")
            odb.dbObstruction_create(block, layer, box.xMin() + x0, low, box.xMin() + x1, high)
    return len(rects) * len(slices)


# SPINE HEIGHT
def check_spine(block, config, south, north, units):
    """The spine must hold the west-edge pins, which skip the tracks that its M6 straps take."""
    bases = level.split(config["west_ports"])
    count = sum(1 for bterm in block.getBTerms() if top_pins.base_name(bterm.getName()) in bases)
    pair = 2 * config.number("spine_strap_width") + config.number("spine_strap_spacing")
    free = 1.0 - (pair + 2 * config.number("pin_width")) / config.number("spine_strap_pitch")
    needed = units(count * config.number("pin_pitch") / free + 2 * config.number("macro_halo_y"))
    if north - south < needed:
        fail(f"spine of {(north - south) / units(1.0):.2f} um, {count} west pins need {needed / units(1.0):.2f} um")
    return count, needed


# FENCES
def cell_area(insts, growth):
    return sum(inst.getMaster().getArea() for inst in insts) * growth


def make_fence(block, name, box, insts):
    region = odb.dbRegion_create(block, name)
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    group = odb.dbGroup_create(region, name)
    for inst in insts:
        group.addInst(inst)
    return region


def members(block, pattern):
    regex = re.compile(pattern)
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and regex.search(plain(inst.getName()))]


def steer_fences(block, config, slices, units):
    """A strip along each slice's port edge, over the pins that its steering registers drive."""
    pattern = re.compile(config["steer_pattern"])
    core = block.getCoreArea()
    row = units(config.number("row_height"))
    site = units(config.number("site_width"))
    halo = units(config.number("macro_halo_y"))
    margin = units(config.number("steer_fence_margin"))
    growth = config.number("area_growth")
    fill = config.number("steer_fence_fill")
    steer = {s: [] for s in slices}
    for inst in block.getInsts():
        match = pattern.search(plain(inst.getName()))
        if match and not inst.getMaster().isBlock():
            steer[int(match.group(1))].append(inst)

    fences = {}
    for s, inst in sorted(slices.items()):
        cells = {cell.getId() for cell in steer[s]} | {inst.getId()}
        if len(cells) == 1:
            fail(f"slice {s} has no steering cells")
        # Only nets between the slice and its own steering cells count, not
        # the clock, reset and scan nets that reach every slice.
        xs = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() != "SIGNAL" or list(net.getBTerms()):
                continue
            if all(other.getInst().getId() in cells for other in net.getITerms()):
                xs.append(iterm.getBBox().xCenter())
        if not xs:
            fail(f"slice {s} has no pin on its steering registers")
        box = inst.getBBox()
        x0 = max(box.xMin(), (min(xs) - margin) // site * site)
        x1 = min(box.xMax(), -(-(max(xs) + margin) // site) * site)
        area = cell_area(steer[s], growth)
        depth = math.ceil(area / fill / (x1 - x0) / row) * row
        if inst.getOrient() == "R0":
            y1 = box.yMin() - halo
            y1 -= (y1 - core.yMin()) % row
            fence = odb.Rect(x0, y1 - depth, x1, y1)
        else:
            y0 = box.yMax() + halo
            y0 += -(y0 - core.yMin()) % row
            fence = odb.Rect(x0, y0, x1, y0 + depth)
        make_fence(block, f"steer_{s}", fence, steer[s])
        fences[s] = (fence, area, len(steer[s]))
    return fences


def return_fence(block, config, south, north, units):
    """A box at the die's centre for the return registers."""
    core = block.getCoreArea()
    row = units(config.number("row_height"))
    site = units(config.number("site_width"))
    cells = members(block, config["return_pattern"])
    if not cells:
        fail(f"no return registers match {config['return_pattern']}")
    area = cell_area(cells, config.number("area_growth"))
    height = units(config.number("return_fence_height"))
    width = -(-int(area / config.number("return_fence_fill") / height) // site) * site
    x0 = (core.xCenter() - width // 2 - core.xMin()) // site * site + core.xMin()
    y0 = ((south + north) // 2 - height // 2 - core.yMin()) // row * row + core.yMin()
    fence = odb.Rect(x0, y0, x0 + width, y0 + height)
    make_fence(block, "returns", fence, cells)
    return fence, area, len(cells)


def west_fence(block, config, steer, south, north, units):
    """The status units fill the west end of the spine between the steering strips."""
    core = block.getCoreArea()
    site = units(config.number("site_width"))
    cells = members(block, config["west_pattern"])
    if not cells:
        fail(f"no cells match {config['west_pattern']}")
    y0 = max(fence.yMax() for fence, _, _ in steer.values() if fence.yMin() < (south + north) // 2)
    y1 = min(fence.yMin() for fence, _, _ in steer.values() if fence.yMin() > (south + north) // 2)
    area = cell_area(cells, config.number("area_growth"))
    length = -(-int(area / config.number("west_fence_fill") / (y1 - y0)) // site) * site
    fence = odb.Rect(core.xMin(), y0, core.xMin() + length, y1)
    make_fence(block, "west_end", fence, cells)
    return fence, area, len(cells)


def main():
    source, target = sys.argv[1:3]
    config = level.load()
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def units(microns):
        return int(round(float(microns) * dbu))

    slices = find_slices(block, config)
    channel, south, north = place_slices(block, config, slices, units)
    m6_blockages = block_slice_m6(block, config, slices, units)
    west_count, spine_needed = check_spine(block, config, south, north, units)
    steer = steer_fences(block, config, slices, units)
    returns = return_fence(block, config, south, north, units)
    west = west_fence(block, config, steer, south, north, units)
    pins = top_pins.place_pins(block, config, slices, south, north, units)

    die = block.getDieArea()
    with open(os.path.join(os.environ["BUILD_DIR"], "reports", "floorplan.rpt"), "w") as report:
        report.write(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, ratio {die.dx() / die.dy():.3f}\n")
        for s, inst in sorted(slices.items()):
            box = inst.getBBox()
            report.write(f"slice {s} {plain(inst.getName())} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {inst.getOrient()}\n")
        report.write(f"M6 blockages over the slices {m6_blockages}\n")
        report.write(f"channels {channel / dbu:.3f} um, spine {(north - south) / dbu:.3f} um "
                     f"from {south / dbu:.3f} to {north / dbu:.3f}, "
                     f"{west_count} west pins need {spine_needed / dbu:.3f} um\n")
        fences = [(f"steer {s}", *fence) for s, fence in sorted(steer.items())]
        fences += [("returns", *returns), ("west end", *west)]
        for name, fence, area, count in fences:
            report.write(f"fence {name} {fence.dx() / dbu:.2f} x {fence.dy() / dbu:.2f} um at "
                         f"{fence.xMin() / dbu:.3f} {fence.yMin() / dbu:.3f}, {count} cells, "
                         f"{area / dbu ** 2:.1f} um2 with growth ({area / fence.area():.2f})\n")
        for edge, (count, low, high) in sorted(pins.items()):
            report.write(f"pins {edge} {count} from {low / dbu:.3f} to {high / dbu:.3f}\n")
    odb.write_db(db, target)


main()
