import fnmatch
import json
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import level  # noqa: E402

# LIMITS
# The outline is fixed from one synthesis. One point of the slice's core is
# 85 um2, about 2% of its cells, which leaves room for later RTL changes
# without a new outline.
UTILIZATION_TOLERANCE = 0.01
# ECO gates join the nets around a write-port mux or the alloc_ready register.
# 10 um of wire adds about 2 fF, which their drivers take without resizing.
SPARE_DISTANCE = 10.0                      # um, Manhattan, from the centre of the anchor cells

LEVEL_TAGS = {"sb_slice": "slice", "gyrfalcon_sb": "top"}
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PIN_EDGES = ("R0", "MX", "MY", "R180")


def plain(name):
    return name.replace("\\", "")


def open_block(path):
    if not os.path.exists(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# UTILIZATION AT THE START OF PLACEMENT
def utilization(block, config, tag):
    target = config.number("start_utilization")
    limit = f"{100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f} point"
    if block is None:
        return [(f"{tag}_start_utilization", "no database", limit, False)]
    core = block.getCoreArea()
    used = sum(inst.getMaster().getArea() for inst in block.getInsts()) / core.area()
    return [(f"{tag}_start_utilization", f"{100 * used:.2f}% of {microns(block, core.dx()):.2f} x "
             f"{microns(block, core.dy()):.2f} um", limit, abs(used - target) <= UTILIZATION_TOLERANCE + 1e-9)]


# SLVT SHARE
def slvt(block, config, tag):
    ceiling = config.number("slvt_max_fraction")
    limit = f"at most {100 * ceiling:.0f}% of cells"
    if block is None:
        return [(f"{tag}_slvt_share", "no database", limit, False)]
    vts = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType().startswith(PHYSICAL_ONLY) or master.getName().startswith(("DECAP", "FILLER")):
            continue
        match = VT.search(master.getName())
        vts.append(match.group(1) if match else "other")
    share = vts.count("SL") / len(vts) if vts else 1.0
    return [(f"{tag}_slvt_share", f"{100 * share:.2f}% ({vts.count('SL')} of {len(vts)} cells)", limit,
             bool(vts) and share <= ceiling)]


# M6 RESERVATION
def via_boxes(via, x, y):
    return [(part.getTechLayer(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
            for part in via.getBoxes() if part.getTechLayer() is not None]


def layer_shapes(block, layer):
    """(net name, box) of every wire, via and block pin on the layer, supply nets included."""
    found = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() or box.getBlockVia()
                    found += [(net.getName(), part) for on, part in via_boxes(via, x, y) if on == layer]
                elif box.getTechLayer() == layer:
                    found.append((net.getName(), rect(box)))
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x = shape.xMin() - via.getBBox().xMin()
                    y = shape.yMin() - via.getBBox().yMin()
                    found += [(net.getName(), part) for on, part in via_boxes(via, x, y) if on == layer]
                elif shape.getTechLayer() == layer:
                    found.append((net.getName(), rect(shape)))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            found += [(bterm.getName(), rect(box)) for box in bpin.getBoxes() if box.getTechLayer() == layer]
    return found


def placed(inst, box):
    """A box of the master in the parent's coordinates, for upright orientations."""
    x, y = inst.getLocation()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    orient = inst.getOrient()
    x0, x1 = (width - box[2], width - box[0]) if orient in ("MY", "R180") else (box[0], box[2])
    y0, y1 = (height - box[3], height - box[1]) if orient in ("MX", "R180") else (box[1], box[3])
    return (x + x0, y + y0, x + x1, y + y1)


def m6_slice(block, config, tag):
    name = f"{tag}_m6_reservation"
    fraction = config.number("m6_reserved_fraction")
    limit = f"no slice metal in the bands, at least {fraction:.3f} of the tracks"
    if block is None:
        return [(name, "no database", limit, False)]
    layer = block.getDataBase().getTech().findLayer("M6")
    die = block.getDieArea()
    bands = [rect(obstruction.getBBox()) for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer() == layer]
    full_width = all(band[0] <= die.xMin() and band[2] >= die.xMax() for band in bands)

    # A track is free for the top only when a wire of minimum width on it stays inside a band.
    half = layer.getWidth() // 2
    tracks = block.findTrackGrid(layer).getGridY()
    reserved = sum(1 for y in tracks if any(band[1] <= y - half and y + half <= band[3] for band in bands))
    intruders = [(net, box) for net, box in layer_shapes(block, layer) if any(overlaps(box, band) for band in bands)]
    where = "; ".join(f"{plain(net)} at {microns(block, box[0]):.2f} {microns(block, box[1]):.2f}" for net, box in intruders[:3])
    figure = (f"{len(bands)} bands, {reserved} of {len(tracks)} tracks, full width {'yes' if full_width else 'no'}, "
              f"{len(intruders)} shapes inside" + (f" ({where})" if where else ""))
    return [(name, figure, limit, bool(bands) and full_width and not intruders and reserved >= round(len(tracks) * fraction))]


def m6_top(block, config, tag):
    name = f"{tag}_m6_over_slices"
    limit = "inside the bands that the slice's abstract leaves free"
    if block is None:
        return [(name, "no database", limit, False)]
    layer = block.getDataBase().getTech().findLayer("M6")
    slices = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not slices or any(inst.getOrient() not in PIN_EDGES for inst in slices):
        return [(name, "no slice, or a slice on its side", limit, False)]

    # The top's vias onto a slice's M6 supply pins lie inside the abstract's
    # obstruction, and are allowed where they sit on a pin of their own net.
    blocked = []
    pins = []
    bands = 0
    # The top reads the slice without its M6 obstructions, so they are taken
    # from the hand-off abstract, in SLICE_VIEWS when that is set.
    dbu = block.getDbUnitsPerMicron()
    slice_lef = os.path.join(os.environ["SLICE_VIEWS"], "sb_slice.lef") if os.environ.get("SLICE_VIEWS") \
        else config["slice_lef"]
    if not os.path.exists(slice_lef):
        return [(name, f"no slice abstract at {slice_lef}", limit, False)]
    obstructions = [tuple(int(round(value * dbu)) for value in box)
                    for box in level.lef_obstructions(slice_lef, "M6")]
    for inst in slices:
        bands = max(bands, len(obstructions) - 1)
        blocked += [placed(inst, box) for box in obstructions]
        for iterm in inst.getITerms():
            if iterm.getNet() is None:
                continue
            for mpin in iterm.getMTerm().getMPins():
                pins += [(iterm.getNet().getName(), placed(inst, rect(box)))
                         for box in mpin.getGeometry() if box.getTechLayer() == layer]
    if not blocked:
        return [(name, "the slice's abstract has no M6 obstruction", limit, False)]
    intruders = [(net, box) for net, box in layer_shapes(block, layer)
                 if any(overlaps(box, other) for other in blocked)
                 and not any(net == pin_net and inside(box, pin) for pin_net, pin in pins)]
    where = "; ".join(f"{plain(net)} at {microns(block, box[0]):.2f} {microns(block, box[1]):.2f}" for net, box in intruders[:3])
    figure = f"{len(slices)} slices with {bands} free bands each, {len(intruders)} top shapes outside them" + \
        (f" ({where})" if where else "")
    return [(name, figure, limit, bands > 0 and not intruders)]


# ECO SPARES
def anchor_centre(block, spec):
    patterns = level.split(spec)
    found = [inst for inst in block.getInsts() if re.search(patterns[0], plain(inst.getName()))]
    if len(patterns) > 1:
        drivers = {}
        for inst in found:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and re.search(patterns[1], iterm.getMTerm().getName()):
                    drivers.update((term.getInst().getId(), term.getInst()) for term in net.getITerms() if term.isOutputSignal())
        found = list(drivers.values())
    if not found:
        return None
    boxes = [inst.getBBox() for inst in found]
    return (sum(box.xMin() + box.xMax() for box in boxes) / (2 * len(boxes)),
            sum(box.yMin() + box.yMax() for box in boxes) / (2 * len(boxes)))


def tied(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL" and iterm.isInputSignal()]
    for iterm in inputs:
        net = iterm.getNet()
        drivers = [term.getInst().getMaster() for term in net.getITerms() if term.isOutputSignal()] if net else []
        if len(drivers) != 1 or drivers[0].getType() not in ("CORE_TIEHIGH", "CORE_TIELOW"):
            return False
    return bool(inputs)


def spares(block, config, tag):
    name = f"{tag}_eco_spares"
    limit = f"all present, dont_touch, tied, within {SPARE_DISTANCE:.0f} um"
    if block is None:
        return [(name, "no database", limit, False)]
    masters = [(master, int(count)) for master, count in config.pairs("spare_masters")]
    faults = []
    farthest = 0.0
    expected = 0
    for anchor, spec in config.pairs("spare_anchors"):
        centre = anchor_centre(block, spec)
        if centre is None:
            faults.append(f"{anchor} matches no cell")
            continue
        names = [(f"spare_{anchor}_tie", None)]
        names += [(f"spare_{anchor}_{master.split('_')[0]}_{index}", master)
                  for master, count in masters for index in range(count)]
        for spare, master in names:
            expected += 1
            inst = block.findInst(spare)
            if inst is None:
                faults.append(f"{spare} is missing")
                continue
            box = inst.getBBox()
            distance = microns(block, abs((box.xMin() + box.xMax()) / 2 - centre[0])
                               + abs((box.yMin() + box.yMax()) / 2 - centre[1]))
            farthest = max(farthest, distance)
            if master is not None and inst.getMaster().getName() != master:
                faults.append(f"{spare} is a {inst.getMaster().getName()}")
            if not inst.isDoNotTouch():
                faults.append(f"{spare} is not dont_touch")
            if not inst.isPlaced():
                faults.append(f"{spare} is not placed")
            if master is not None and not tied(inst):
                faults.append(f"{spare} has an input that no tie cell drives")
            if distance > SPARE_DISTANCE:
                faults.append(f"{spare} lies {distance:.1f} um from {anchor}")
    if not expected:
        faults.append("no spare anchors in the settings")
    figure = f"{expected - sum(1 for fault in faults if fault.endswith('missing'))} of {expected} cells, " \
             f"farthest {farthest:.2f} um" + (f", {len(faults)} faults: {'; '.join(faults[:3])}" if faults else "")
    return [(name, figure, limit, not faults)]


# IR DROP SHARE
def ir(tag, limits, signoff_report, flow_reports):
    with open(limits, "rb") as stream:
        limit_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]
    limit = f"at most {limit_pct:g}% of the supply"
    ir_check = None
    if os.path.exists(signoff_report):
        with open(signoff_report) as stream:
            signoff = json.load(stream)
        ir_check = signoff.get("checks", {}).get("ir")
        run_name = signoff.get("name", "unnamed")
    rows = []
    for net in ("VDD", "VSS"):
        name = f"{tag}_ir_share_{net}"
        if ir_check is not None:
            item = next((item for item in ir_check.get("items", []) if item["name"] == f"drop/{net}"), None)
            found = re.match(r"\s*([-+0-9.eE]+) %", item["text"]) if item else None
            if found is None:
                text = item["text"] if item else f"no drop/{net} item, check {ir_check.get('status')}"
                rows.append((name, f"sign-off ir gave no figure: {text}", limit, False))
                continue
            share = float(found.group(1))
            rows.append((name, f"{share:.2f}% (sign-off ir of {run_name})", limit, share <= limit_pct))
            continue
        path = os.path.join(flow_reports, f"place_ir_{net}.rpt")
        found = re.search(r"Percentage drop\s*:\s*([-+0-9.eE]+)\s*%", open(path).read()) if os.path.exists(path) else None
        if found is None:
            rows.append((name, f"no sign-off ir and no figure in {path}", limit, False))
            continue
        share = float(found.group(1))
        rows.append((name, f"{share:.2f}% (flow estimate after placement)", limit, share <= limit_pct))
    return rows


# TABLE
def report(level_name, results, output, expected):
    """Joins the checks' results into one table, with the misses that the pending list holds open."""
    tag = LEVEL_TAGS[level_name]
    rows = []
    for check in expected:
        path = os.path.join(results, f"{check}.tsv")
        if not os.path.exists(path):
            rows.append((f"{tag}_{check}", "did not run, see its log", "-", "FAIL"))
            continue
        rows += [tuple(line.rstrip("\n").split("\t")) for line in open(path) if line.strip()]

    pending = {}
    if os.path.exists("signoff/pending"):
        for line in open("signoff/pending"):
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    stale = [key for key in pending if key.startswith(f"{tag}_")
             and not any(fnmatch.fnmatchcase(row[0], key) for row in rows if row[3] == "FAIL")]
    failed = [row for row in rows if row[3] == "FAIL"]
    unlisted = [row for row in failed if not any(fnmatch.fnmatchcase(row[0], key) for key in pending)]

    width = [max(len(row[k]) for row in rows) for k in range(3)]
    lines = [f"{row[0]:<{width[0]}}  {row[1]:<{width[1]}}  {row[2]:<{width[2]}}  {row[3]}" for row in rows]
    lines += [f"note: the pending row {key} covers no miss and must be removed" for key in stale]
    verdict = "FAIL" if unlisted or stale else "OPEN" if failed else "PASS"
    lines.append(f"TARGETS {verdict} ({len(rows) - len(failed)} of {len(rows)} met, {len(failed) - len(unlisted)} pending)")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict != "FAIL"


CHECKS = {"utilization": utilization, "slvt": slvt, "spares": spares}


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "report":
        level_name, results, output = sys.argv[2:5]
        sys.exit(0 if report(level_name, results, output, sys.argv[5:]) else 1)
    if command == "ir" and len(sys.argv) == 7:
        level_name, limits, signoff_report, flow_reports, output = sys.argv[2:7]
        rows = ir(LEVEL_TAGS[level_name], limits, signoff_report, flow_reports)
    elif command in ("utilization", "slvt", "spares", "m6") and len(sys.argv) == 5:
        level_name, database, output = sys.argv[2:5]
        config = level.load(level_name)
        block = open_block(database)
        check = CHECKS.get(command) or (m6_top if config["hard_blocks"] else m6_slice)
        rows = check(block, config, LEVEL_TAGS[level_name])
    else:
        sys.exit("usage: targets.py utilization|slvt|spares|m6 LEVEL DATABASE RESULT\n"
                 "       targets.py ir LEVEL LIMITS SIGNOFF_REPORT FLOW_REPORTS RESULT\n"
                 "       targets.py report LEVEL RESULTS OUTPUT CHECK...")
    with open(output, "w") as stream:
        for name, figure, limit, passed in rows:
            stream.write(f"{name}\t{figure}\t{limit}\t{'PASS' if passed else 'FAIL'}\n")
    for name, figure, limit, passed in rows:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure} ({limit})")


main()
