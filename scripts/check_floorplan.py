import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import level  # noqa: E402
import top_pins  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def plain(name):
    return name.replace("\\", "")


def box_layer(box):
    if not box.isVia():
        return box.getTechLayer()
    via = box.getTechVia() or box.getBlockVia()
    return via.getTopLayer()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def main():
    if len(sys.argv) != 2 or not os.path.exists(sys.argv[1]):
        sys.exit("usage: check_floorplan.py DATABASE (the database must exist)")
    config = level.load()
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    if "slice_rows" in config:
        check_top(block, config)
    else:
        check_slice(block, config)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def check_keep_outs(block, config, macros, cells):
    halo_x = round(config.number("macro_halo_x") * block.getDbUnitsPerMicron())
    halo_y = round(config.number("macro_halo_y") * block.getDbUnitsPerMicron())
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        keep_out = odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        intruders += [cell.getName() for cell in cells if cell.isPlaced() and overlaps(cell.getBBox(), keep_out)]
    check("keep-outs", not intruders and macros,
          f"{len(macros)} macros, {len(intruders)} cells inside a halo {intruders[:3]}")


def check_routing_layers(block, config):
    tech = block.getDb().getTech()
    top = tech.findLayer(config["max_layer"]).getRoutingLevel()
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            high.update(layer.getName() for layer in map(box_layer, swire.getWires())
                        if layer.getRoutingLevel() > top)
        wire = net.getWire()
        if wire is not None:
            high.update(layer.getName() for layer in map(box_layer, wire.getShapes())
                        if layer.getRoutingLevel() > top)
    check("routing layers", block.getMaxRoutingLayer() <= top and not high,
          f"maximum routing level {block.getMaxRoutingLayer()}, shapes above {config['max_layer']}: {sorted(high)}")


def check_slice(block, config):
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # OUTLINE AND UTILIZATION
    width = core.dx() / dbu
    height = core.dy() / dbu
    check("outline", abs(width - config.number("core_width")) < 0.06
          and abs(height - config.number("core_height")) < 0.28 and abs(width / height - 2.0) < 0.02,
          f"core {width:.3f} x {height:.3f} um")
    # The spare fabric comes on top of the starting utilization.
    start = [inst for inst in insts if inst.getSourceType() != "TIMING" and not inst.getName().startswith("spare_g")]
    utilization = sum(inst.getMaster().getArea() for inst in start) / core.area()
    target = config.number("start_utilization")
    check("utilization", abs(utilization - target) <= 0.03,
          f"{utilization:.3f} at the start of placement before spares, target {target:.2f}")

    # MACROS
    halo_y = round(config.number("macro_halo_y") * dbu)
    check_keep_outs(block, config, macros, cells)

    pattern = re.compile(config["bank_pattern"])
    upright = all(macro.getOrient() in PIN_EDGE for macro in macros)
    check("macro orientation", upright and macros,
          ", ".join(f"{plain(macro.getName())} {macro.getOrient()}" for macro in macros))
    facing = [] if upright else ["a macro lies on its side"]
    for macro in macros:
        match = pattern.search(plain(macro.getName()))
        if not upright:
            break
        if not match:
            facing.append(f"{plain(macro.getName())} has no bank")
            continue
        prefix = plain(macro.getName())[:match.end()]
        logic = [cell for cell in cells if plain(cell.getName()).startswith(prefix)]
        if not logic:
            facing.append(f"bank {match.group(1)} has no logic")
            continue
        if not all(cell.isPlaced() for cell in logic):
            continue
        centre = sum((cell.getBBox().xMin() + cell.getBBox().xMax()) / 2 for cell in logic) / len(logic)
        box = macro.getBBox()
        side = PIN_EDGE[macro.getOrient()]
        if (side == "west" and centre >= box.xMin()) or (side == "east" and centre <= box.xMax()):
            facing.append(f"bank {match.group(1)} logic at {centre / dbu:.1f} um, pins {side} of it")
    for macro in macros:
        if not upright:
            break
        box = macro.getBBox()
        side = PIN_EDGE[macro.getOrient()]
        ahead = [other for other in macros if other is not macro
                 and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()
                 and ((side == "west" and other.getBBox().xMax() <= box.xMin())
                      or (side == "east" and other.getBBox().xMin() >= box.xMax()))]
        if ahead:
            nearest = max(ahead, key=lambda other: other.getBBox().xMax()) if side == "west" \
                else min(ahead, key=lambda other: other.getBBox().xMin())
            if PIN_EDGE[nearest.getOrient()] != side:
                facing.append(f"{plain(macro.getName())} shares its pin channel with {plain(nearest.getName())}")
    check("macro pins face their banks", not facing and macros, "; ".join(facing) or "every bank in front of its pins")

    # PINS
    layer = tech.findLayer(config["pin_layer"])
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes or any(box.yMin() != die.yMin() or box.getTechLayer() != layer for box in boxes):
            wrong.append(bterm.getName())
    check("pin sides", not wrong, f"ports off the south edge or off {config['pin_layer']}: {wrong[:5]}")
    clock = block.findBTerm(config["clock_port"])
    clock_x = sum(box.xMin() + box.xMax() for box in clock.getBPins()[0].getBoxes()) / 2 if clock and clock.getBPins() else -1
    check("clock pin", abs(clock_x - die.xCenter()) <= round(config.number("pin_pitch") * dbu),
          f"{config['clock_port']} at {clock_x / dbu:.3f} um, centre {die.xCenter() / dbu:.3f} um")

    check_routing_layers(block, config)

    # M6 RESERVATION
    m6 = tech.findLayer("M6")
    tracks = sorted(block.findTrackGrid(m6).getGridY())
    bands = [obstruction.getBBox() for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer() == m6]
    full_width = all(band.xMin() <= die.xMin() and band.xMax() >= die.xMax() for band in bands)
    reserved = sum(1 for y in tracks if any(band.yMin() <= y <= band.yMax() for band in bands))
    strip = min((macro.getBBox().yMin() for macro in macros), default=die.yMax()) - halo_y
    clear = all(band.yMax() <= strip for band in bands)
    crossing = 0
    for net in block.getNets():
        for swire in net.getSWires():
            crossing += sum(1 for box in swire.getWires()
                            if box_layer(box) == m6 and any(overlaps(box, band) for band in bands))
    check("M6 reservation", bands and full_width and clear and crossing == 0
          and reserved >= math.floor(len(tracks) * config.number("m6_reserved_fraction")),
          f"{len(bands)} bands, {reserved} of {len(tracks)} tracks, full width {full_width}, "
          f"off the macro strip {clear}, supply shapes inside {crossing}")

    # SCAN CHAINS
    flops = [inst for inst in cells if SCAN_FLOP.match(inst.getMaster().getName())]
    if not all(cell.isPlaced() for cell in cells):
        print("note: cells are not placed yet, so the chains are not stitched and not checked")
    else:
        chains = trace_chains(block, config, set(flops), range(int(config["scan_chains"])))
        lengths = [len(chain) for chain in chains if chain is not None]
        covered = sum(lengths)
        sync_first = re.compile(config["sync_first_stage_pattern"])
        broken = [k for k, chain in enumerate(chains) if chain is None]
        bad_ends = [k for k, chain in enumerate(chains) if chain and sync_first.search(plain(chain[-1].getName()))]
        check("scan chains", not broken and not bad_ends and covered == len(flops)
              and max(lengths) - min(lengths) <= 1 + len(flops) // 100,
              f"lengths {lengths}, {covered} of {len(flops)} scan flops, broken {broken}, "
              f"ending on a synchronizer {bad_ends}")


def check_top(block, config):
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # OUTLINE
    ratio = die.dx() / die.dy()
    check("outline", abs(ratio - config.number("aspect_ratio")) <= 0.02,
          f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, ratio {ratio:.3f}")

    # SLICES
    pattern = re.compile(config["slice_pattern"])
    slices = {}
    for inst in macros:
        match = pattern.search(plain(inst.getName()))
        if inst.getMaster().getName() == config["macro_master"] and match:
            slices.setdefault(int(match.group(1)), []).append(inst)
    rows = [(orient, [int(s) for s in level.split(members)]) for orient, members in config.pairs("slice_rows")]
    named = sorted(s for _, members in rows for s in members)
    copies = sorted(slices)
    check("slice copies", copies == named and all(len(found) == 1 for found in slices.values())
          and len(macros) == len(named),
          f"slices {copies}, the rows name {named}, {len(macros)} blocks in all")
    if copies != named:
        return
    slices = {s: found[0] for s, found in slices.items()}
    check_keep_outs(block, config, macros, cells)

    wrong = [f"{s} {slices[s].getOrient()}" for orient, members in rows for s in members
             if slices[s].getOrient() != orient or not slices[s].isFixed()]
    check("slice orientation", not wrong,
          "; ".join(f"row {orient} {members}" for orient, members in rows) + f", turned or loose {wrong}")

    # Each row stands at one height, west to east in the listed order, and the
    # rows' columns line up, so every slice's ports face the spine.
    limit = round(10.0 * dbu)
    channels = []
    problems = []
    for orient, members in rows:
        boxes = [slices[s].getBBox() for s in members]
        if len({box.yMin() for box in boxes}) != 1:
            problems.append(f"row {orient} is not level")
        for s, west, east in zip(members[1:], boxes, boxes[1:]):
            channels.append(east.xMin() - west.xMax())
            if not 0 < east.xMin() - west.xMax() <= limit:
                problems.append(f"channel west of slice {s} is {(east.xMin() - west.xMax()) / dbu:.3f} um")
    columns = list(zip(*(members for _, members in rows)))
    for column in columns:
        if len({slices[s].getBBox().xMin() for s in column}) != 1:
            problems.append(f"column {list(column)} does not line up")
    check("slice rows", not problems,
          f"channels {min(channels) / dbu:.3f} to {max(channels) / dbu:.3f} um, at most 10 um; {'; '.join(problems)}")

    north_row = [slices[s].getBBox() for orient, members in rows if orient == "R0" for s in members]
    south_row = [slices[s].getBBox() for orient, members in rows if orient == "MX" for s in members]
    south = max(box.yMax() for box in south_row)
    north = min(box.yMin() for box in north_row)
    check("rows north and south", south < north,
          f"south row up to {south / dbu:.3f} um, north row from {north / dbu:.3f} um")

    # SPINE
    # The return registers and the west-end units lie in the spine between
    # the rows, as do the west pins.
    spine_units = re.compile(config["return_pattern"] + "|" + config["west_pattern"])
    units = [cell for cell in cells if spine_units.search(plain(cell.getName()))]
    outside = [plain(cell.getName()) for cell in units
               if not (south <= cell.getBBox().yMin() and cell.getBBox().yMax() <= north)]
    check("spine", units and not outside,
          f"{(north - south) / dbu:.3f} um between the rows, {len(units)} return and west-end cells, "
          f"{len(outside)} outside it {outside[:3]}")

    # PINS
    vertical = tech.findLayer(config["vertical_pin_layer"])
    horizontal = tech.findLayer(config["horizontal_pin_layer"])
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    boxes = {bterm.getName(): [box for pin in bterm.getBPins() for box in pin.getBoxes()] for bterm in ports}
    unplaced = [name for name, found in boxes.items() if not found]
    check("pins placed", not unplaced, f"{len(ports)} ports, without a pin {unplaced[:5]}")

    def centre_x(name):
        found = boxes[name]
        return sum(box.xMin() + box.xMax() for box in found) / 2 / len(found)

    def on_edge(name, edge, layer):
        found = boxes[name]
        touches = {
            "south": all(box.yMin() == die.yMin() for box in found),
            "north": all(box.yMax() == die.yMax() for box in found),
            "west": all(box.xMin() == die.xMin() for box in found),
        }[edge]
        return found and touches and all(box.getTechLayer() == layer for box in found)

    scheduler = tuple(level.split(config["scheduler_ports"]))
    returns = set(level.split(config["return_ports"]))
    centre = set(level.split(config["centre_ports"]))
    west = set(level.split(config["west_ports"]))
    groups = {"south, scheduler": [], "north, returns": [], "south, centre": [], "west": []}
    ungrouped = []
    for bterm in ports:
        name = bterm.getName()
        base = top_pins.base_name(name)
        if name.startswith(scheduler):
            groups["south, scheduler"].append(name)
        elif base in returns:
            groups["north, returns"].append(name)
        elif base in centre:
            groups["south, centre"].append(name)
        elif base in west:
            groups["west"].append(name)
        else:
            ungrouped.append(name)
    check("pin groups", not ungrouped, f"ports in no group of the settings {ungrouped[:5]}")

    # Scheduler ports lie under the column of the slice that they serve. Each
    # port is a bus of one equal field a slice, slice 0 in the lowest bits.
    wrong = [name for name in groups["south, scheduler"] if not on_edge(name, "south", vertical)]
    widths = {}
    for name in groups["south, scheduler"]:
        widths[top_pins.base_name(name)] = widths.get(top_pins.base_name(name), 0) + 1
    astray = []
    for name in groups["south, scheduler"]:
        width = widths[top_pins.base_name(name)]
        if width % len(slices) or not boxes[name]:
            astray.append(name)
            continue
        box = slices[top_pins.bit_index(name) // (width // len(slices))].getBBox()
        if not box.xMin() <= centre_x(name) <= box.xMax():
            astray.append(name)
    check("scheduler pins", groups["south, scheduler"] and not wrong and not astray,
          f"{len(groups['south, scheduler'])} on the south edge on {vertical.getName()}, "
          f"off it {wrong[:3]}, outside their slice's column {astray[:3]}")

    # Returns enter within a tenth of the width from the centre, and the
    # clock and reset within one M7 strap pitch, since the pins skip the straps.
    spread = max((abs(centre_x(name) - die.xCenter()) for name in groups["north, returns"] if boxes[name]), default=0)
    wrong = [name for name in groups["north, returns"] if not on_edge(name, "north", vertical)]
    check("return pins", groups["north, returns"] and not wrong and spread <= die.dx() / 10,
          f"{len(groups['north, returns'])} on the north edge on {vertical.getName()}, off it {wrong[:3]}, "
          f"up to {spread / dbu:.3f} um from the centre")
    spread = max((abs(centre_x(name) - die.xCenter()) for name in groups["south, centre"] if boxes[name]), default=0)
    wrong = [name for name in groups["south, centre"] if not on_edge(name, "south", vertical)]
    check("clock and reset pins", len(groups["south, centre"]) == len(centre) and not wrong
          and spread <= round(config.number("top_strap_pitch") * dbu),
          f"{sorted(groups['south, centre'])} on the south edge on {vertical.getName()}, off it {wrong}, "
          f"up to {spread / dbu:.3f} um from the centre")
    wrong = [name for name in groups["west"] if not on_edge(name, "west", horizontal)
             or not all(south < box.yMin() and box.yMax() < north for box in boxes[name])]
    check("west pins", groups["west"] and not wrong,
          f"{len(groups['west'])} on the west edge on {horizontal.getName()} beside the spine, off it {wrong[:3]}")

    check_routing_layers(block, config)

    # SCAN CHAINS
    flops = [inst for inst in cells if SCAN_FLOP.match(inst.getMaster().getName())]
    if not all(cell.isPlaced() for cell in cells):
        print("note: cells are not placed yet, so the chains are not stitched and not checked")
        return
    chain_clocks = config.pairs("scan_chain_clocks")
    chains = trace_chains(block, config, set(flops), [int(k) for k, _ in chain_clocks])
    sync_first = re.compile(config["sync_first_stage_pattern"])
    details = []
    passed = True
    for (k, clock), chain in zip(chain_clocks, chains):
        if chain is None:
            details.append(f"chain {k} broken")
            passed = False
            continue
        clocks = {clock_root(inst) for inst in chain}
        last = plain(chain[-1].getName())
        ends_on_sync = bool(sync_first.search(last))
        passed = passed and clocks == {clock} and not ends_on_sync
        details.append(f"chain {k} {len(chain)} flops on {sorted(map(str, clocks))}, last {last}"
                       + (" (a synchronizer's first stage)" if ends_on_sync else ""))
    covered = sum(len(chain) for chain in chains if chain)
    check("scan chains", passed and covered == len(flops),
          f"{'; '.join(details)}; {covered} of {len(flops)} scan flops")


def clock_root(inst):
    """The port behind a flop's clock pin, through clock gates, buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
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


def next_stage(net, flops, end_net):
    """Search the net and the buffers and inverters behind it for the next SI pin or the scan output."""
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if end_net is not None and net.getId() == end_net.getId():
            return None, True
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getId() in flops and iterm.getMTerm().getName() == "SI":
                return inst, False
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if iterm.isInputSignal() and re.match(r"^(BUF|INV|HB)", master.getName()):
                output = iterm.getInst().getFirstOutput()
                if output is not None and output.getNet() is not None:
                    queue.append(output.getNet())
    return None, False


def trace_chains(block, config, flops, numbers):
    """Follow each chain from scan_in[k] through SI and QN to scan_out[k]."""
    flop_ids = {inst.getId() for inst in flops}
    chains = []
    for k in numbers:
        start = block.findBTerm(config["scan_in_pattern"] % k)
        end = block.findBTerm(config["scan_out_pattern"] % k)
        end_net = end.getNet() if end else None
        net = start.getNet() if start else None
        chain = []
        reached = False
        while net is not None and len(chain) <= len(flops):
            inst, reached = next_stage(net, flop_ids, end_net)
            if inst is None:
                break
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        chains.append(chain if reached and chain else None)
    return chains


main()
