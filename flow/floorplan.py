import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import level  # noqa: E402


def fail(message):
    sys.exit(f"FAIL: {message}")


def plain(name):
    """Instance names keep the netlist's escapes, which patterns leave out."""
    return name.replace("\\", "")


def snap(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def track_grid(block, layer_name, vertical):
    layer = block.getDb().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    positions = grid.getGridX() if vertical else grid.getGridY()
    return sorted(positions)


# MACROS
def place_macros(block, config, units):
    """Stand the register files upright along the north edge, one per quarter."""
    pattern = re.compile(config["bank_pattern"])
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != config["macro_master"]:
            continue
        match = pattern.search(plain(inst.getName()))
        if not match:
            fail(f"macro {inst.getName()} matches no bank")
        macros[int(match.group(1))] = inst
    banks = len(macros)
    if sorted(macros) != list(range(banks)) or banks == 0:
        fail(f"banks found: {sorted(macros)}")

    core = block.getCoreArea()
    site = units(float(config["site_width"]))
    m4_pitch = units(0.048)
    slot = core.dx() // banks
    for bank, inst in sorted(macros.items()):
        master = inst.getMaster()
        # Each macro ends at the east side of its quarter, so its own bank
        # logic fills the channel that its west pin edge faces.
        right = core.xMin() + (bank + 1) * slot
        x = snap(right - master.getWidth() - core.xMin(), site) + core.xMin()
        # The pins sit on M4 tracks only if the origin is on the M4 pitch.
        y = snap(core.yMax() - master.getHeight(), m4_pitch)
        inst.setOrient(config["macro_orientation"])
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
    return macros


# BANK FENCES
def fence_banks(block, config, macros, units):
    """Fence each bank's logic in front of its macro's pin edge."""
    pattern = re.compile(config["bank_pattern"])
    core = block.getCoreArea()
    halo = units(config.number("macro_halo_x"))
    depth = units(config.number("bank_fence_depth"))
    width = units(config.number("bank_fence_width"))
    fences = {}
    west = core.xMin()
    for bank, macro in sorted(macros.items()):
        box = macro.getBBox()
        region = odb.dbRegion_create(block, f"bank_{bank}")
        region.setRegionType("EXCLUSIVE")
        fence = odb.Rect(max(west, box.xMin() - halo - width), box.yMin() - depth, box.xMin() - halo, core.yMax())
        odb.dbBox_create(region, fence.xMin(), fence.yMin(), fence.xMax(), fence.yMax())
        group = odb.dbGroup_create(region, f"bank_{bank}")
        fences[bank] = [group, fence, 0]
        west = box.xMax() + halo
    for inst in block.getInsts():
        match = pattern.search(plain(inst.getName()))
        if match and not inst.getMaster().isBlock():
            fence = fences[int(match.group(1))]
            fence[0].addInst(inst)
            fence[2] += inst.getMaster().getArea()
    limit = config.number("bank_fence_fill")
    for bank, (group, fence, area) in fences.items():
        if area > limit * fence.area():
            fail(f"bank {bank} logic fills {area / fence.area():.2f} of its fence")
    return {bank: (fence, area) for bank, (group, fence, area) in fences.items()}


# PINS
def bus_order(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def group_ports(block, groups, placed):
    ports = []
    for group, bases in groups:
        members = []
        for base in level.split(bases):
            found = sorted((bterm for bterm in block.getBTerms()
                            if bus_order(bterm.getName())[0] == base
                            and bterm.getName() not in placed),
                           key=lambda bterm: bus_order(bterm.getName())[1])
            if not found:
                fail(f"group {group} names {base}, which is no port")
            members += found
            placed.update(bterm.getName() for bterm in found)
        ports.append(members)
    return ports


def place_pins(block, config, units):
    """Put every port on the south edge on M5, grouped in the order of the data flow."""
    layer = block.getDb().getTech().findLayer(config["pin_layer"])
    tracks = track_grid(block, config["pin_layer"], vertical=True)
    pitch = units(config.number("pin_pitch"))
    gap = units(config.number("pin_group_gap"))
    half = units(config.number("pin_width")) // 2
    depth = units(config.number("pin_depth"))
    die = block.getDieArea()

    def nearest_track(x):
        return min(tracks, key=lambda track: abs(track - x))

    placed = {config["clock_port"]}
    west = group_ports(block, config.pairs("pin_groups_west"), placed)
    east = group_ports(block, config.pairs("pin_groups_east"), placed)
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getName() not in placed and bterm.getSigType() not in ("POWER", "GROUND")]
    if missing:
        fail(f"ports in no group: {missing}")

    centre = nearest_track((die.xMin() + die.xMax()) // 2)
    positions = {config["clock_port"]: centre}
    x = centre - gap
    for members in reversed(west):
        for bterm in reversed(members):
            positions[bterm.getName()] = x
            x -= pitch
        x += pitch - gap
    x = centre + gap
    for members in east:
        for bterm in members:
            positions[bterm.getName()] = x
            x += pitch
        x += gap - pitch

    for name, x in positions.items():
        x = nearest_track(x)
        if x - half < die.xMin() or x + half > die.xMax():
            fail(f"port {name} falls off the south edge")
        bterm = block.findBTerm(name)
        for pin in list(bterm.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, x - half, die.yMin(), x + half, die.yMin() + depth)
        pin.setPlacementStatus("FIRM")
    return positions


# M6 RESERVATION
def reserve_bands(block, config, macros, units):
    """Block full-width bands of M6 tracks below the macro strip for the top."""
    layer_name = "M6"
    layer = block.getDb().getTech().findLayer(layer_name)
    tracks = track_grid(block, layer_name, vertical=False)
    pitch = tracks[1] - tracks[0]
    die = block.getDieArea()
    strip = min(inst.getLocation()[1] for inst in macros.values())
    ceiling = strip - units(config.number("macro_halo_y")) - units(config.number("m6_band_clearance"))
    usable = [y for y in tracks if y + pitch // 2 <= ceiling]
    reserved = math.ceil(len(tracks) * config.number("m6_reserved_fraction"))
    count = int(config["m6_band_count"])
    if reserved > len(usable):
        fail(f"{reserved} M6 tracks to reserve, {len(usable)} below the macro strip")
    spare = len(usable) - reserved
    bands = []
    start = 0
    for band in range(count):
        start += spare // (count + 1)
        size = reserved // count + (1 if band < reserved % count else 0)
        first, last = usable[start], usable[start + size - 1]
        odb.dbObstruction_create(block, layer, die.xMin(), first - pitch // 2,
                                 die.xMax(), last + pitch // 2)
        bands.append((first, last, size))
        start += size
    return bands, len(tracks), reserved


def main():
    source, target = sys.argv[1:3]
    config = level.load()
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def units(microns):
        return int(round(float(microns) * dbu))

    macros = place_macros(block, config, units)
    fences = fence_banks(block, config, macros, units)
    positions = place_pins(block, config, units)
    bands, tracks, reserved = reserve_bands(block, config, macros, units)

    with open(os.path.join(os.environ["BUILD_DIR"], "reports", "floorplan.rpt"), "w") as report:
        for bank, inst in sorted(macros.items()):
            x, y = inst.getLocation()
            report.write(f"bank {bank} {inst.getName()} at {x / dbu:.3f} {y / dbu:.3f} {inst.getOrient()}\n")
        for bank, (fence, area) in fences.items():
            report.write(f"bank {bank} fence {fence.dx() / dbu:.2f} x {fence.dy() / dbu:.2f} um, "
                         f"logic {area / dbu ** 2:.1f} um2 ({area / fence.area():.2f})\n")
        report.write(f"ports {len(positions)} from {min(positions.values()) / dbu:.3f} "
                     f"to {max(positions.values()) / dbu:.3f} on the south edge\n")
        for first, last, size in bands:
            report.write(f"M6 band {first / dbu:.3f} to {last / dbu:.3f}, {size} tracks\n")
        report.write(f"M6 tracks reserved {reserved} of {tracks}\n")
    odb.write_db(db, target)


main()
