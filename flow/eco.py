import glob
import gzip
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import finders  # noqa: E402
import level  # noqa: E402
import netsim  # noqa: E402

INVERTER = finders.INVERTER
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
CRITICAL_SLACK = 150.0                     # ps at SS: below it a gate takes the fastest spare in reach
WIRE_PS_PER_UM = 1.0                       # rough delay of a spare's extra wire, to weigh speed against distance
STUB_PS_PER_UM = 1.5                       # a clone's D branch on an x1 driver, after DR-23's 40 ps for 25 um and a pin
STUB_PIN_PS = 3.0
CLONE_REACH = 5.0                          # um from its original to a clone, "within a few microns" (DR-23)
CLONE_MARGIN = 5.0                         # ps of estimated setup slack left on the original's and the clone's D
FAR_LOAD = 30.0                            # um from an x1 or x2 spare to a load that it should not drive itself

config = level.load()
SPARE_REACH = config.number("spare_reach_target")   # um from a gate's place to a spare it may use, the fabric's own reach
build = os.environ["BUILD_DIR"]
base = os.environ["ECO_BASE"]
base_spef = os.environ.get("ECO_BASE_SPEF", "")
# A trial on a placed base is timed with placement parasitics and routed by nothing.
placed_base = os.environ.get("ECO_PLACED", "0") == "1"
case = os.environ.get("ECO_CASE", "")
report_lines = []


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def note(line):
    print(line)
    report_lines.append(line)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# SESSION
# The edits run in the session that started the incremental global route, so
# that the router sees every net whose pins they change. The base slack is
# read from the base extraction before any edit.
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/eco_route.tcl")
tcl(f"eco_open {base} {int(placed_base)}")
if not placed_base:
    tcl(f"foreach corner {{SS FF}} {{ read_spef -corner $corner {base_spef} }}")
db = openroad.get_db()
block = openroad.get_db_block()
dbu = block.getDbUnitsPerMicron()


def sta_pin(cell, pin):
    return "{" + escaped(plain(cell.getName())) + "/" + pin + "}"


def slack_at(cell, pin):
    return float(tcl(f"get_property [get_pins {sta_pin(cell, pin)}] slack_max"))


def arrival_at(cell, pin):
    return float(tcl(f"get_property [get_pins {sta_pin(cell, pin)}] arrival_max_rise"))


def pin_net(instance, pin):
    net = instance.findITerm(pin).getNet()
    if net is None:
        fail(f"{plain(instance.getName())}/{pin} is not connected")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_net(instance):
    for iterm in instance.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def net_slack(net):
    """Setup slack at SS of a base net, at its driver."""
    source = driver(net)
    if source is None:
        fail(f"{net.getName()} has no driver")
    return slack_at(source.getInst(), source.getMTerm().getName())


# SIMULATION
FUNCTIONS = netsim.liberty_functions(config["lib_dir"])
MASK = netsim.MASK


def Simulation(seed, forced=None):
    return netsim.Simulation(FUNCTIONS, seed, forced)


# BASE OBJECTS
# Every register, net and pin of the base that the change reads or edits is
# found before the first edit, and each finder stops the script unless it
# matches exactly as many objects as it must.
objects = finders.eco_objects(block, FUNCTIONS)


# PIN DELAYS
# Each spare master's delay from each input at SS, read from its Liberty at a
# 40 ps input slew and a 4 fF load, to put a gate's late input on its fastest
# pin and to weigh a fast spare against a near one.
def liberty_delays(lib_dir, slew=40.0, load=4.0):
    delays = {}
    for path in glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")):
        if not re.search(r"_(AO|OA|INVBUF|SIMPLE)_(RVT|LVT|SLVT)_", path):
            continue
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as stream:
            text = stream.read()
        cells = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for index, cell in enumerate(cells):
            body = text[cell.end():cells[index + 1].start() if index + 1 < len(cells) else len(text)]
            arcs = re.split(r"related_pin\s*:\s*", body)[1:]
            for arc in arcs:
                pin = arc.split(";")[0].strip().strip('"')
                worst = None
                for table in re.finditer(r"cell_(?:rise|fall)\s*\(\w+\)\s*\{(.*?)\}", arc, re.S):
                    slews = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(1)).group(1).split(",")]
                    caps = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]*)"', table.group(1)).group(1).split(",")]
                    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S).group(1))
                    row = [float(v) for v in rows[min(range(len(slews)), key=lambda i: abs(slews[i] - slew))].split(",")]
                    column = min(range(len(caps)), key=lambda i: abs(caps[i] - load))
                    worst = row[column] if worst is None else max(worst, row[column])
                if worst is not None:
                    delays.setdefault(cell.group(1), {})[pin] = max(worst, delays.get(cell.group(1), {}).get(pin, 0.0))
    if not delays:
        fail(f"no delay tables read from {lib_dir}")
    return delays


DELAYS = liberty_delays(config["lib_dir"])


# EDITS
# Every net whose pins change is kept, so that only those lose their wires.
touched = {}


def connect(instance, pin, net):
    iterm = instance.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        touched[old.getName()] = old
        iterm.disconnect()
    iterm.connect(net)
    touched[net.getName()] = net


def new_net(name):
    if block.findNet(escaped(name)) is not None or block.findInst(escaped(name)) is not None:
        fail(f"net {name} exists already or names an instance")
    return odb.dbNet_create(block, escaped(name))


def move_loads(iterms, net):
    for iterm in iterms:
        connect(iterm.getInst(), iterm.getMTerm().getName(), net)


def distance(cell, point):
    return (abs(cell.getLocation()[0] - point[0]) + abs(cell.getLocation()[1] - point[1])) / dbu


def middle(points):
    return sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points)


# SPARES
# Every gate and flop of the change is a spare of the fabric. A gate is asked
# for by function (INV, BUF, NAND2, NOR2, AO21, OA21, XOR2), and functions
# that no group holds are built from these where they are asked for. An input
# may be HIGH or LOW, which takes the tie of the spare's own group.
SPARE_CELL = re.compile(r"^spare_(g\d+)_")
CELL_NAME = re.compile(r"^([A-Z]+\d*[A-Z]*?)x(\d+)f?_ASAP7_75t_(R|L|SL)$")
TIE_NET = re.compile(r"^spare_g\d+_(low|high)$")
FABRIC = {"INV": [["A"]], "BUF": [["A"]], "NAND2": [["A", "B"]], "NOR2": [["A", "B"]],
          "AO21": [["A1", "A2"], ["B"]], "OA21": [["A1", "A2"], ["B"]], "XOR2": [["A", "B"]]}
taken = []
spare_lines = []


def function_of(master_name):
    """Function, drive and threshold of a master, as (NOR2, 2, R)."""
    match = CELL_NAME.match(master_name)
    if match is None:
        fail(f"no function, drive and threshold in {master_name}")
    return match.group(1), int(match.group(2)), match.group(3)


def free_spares(function):
    return [cell for cell in block.getInsts()
            if SPARE_CELL.match(cell.getName()) and cell.getName() not in taken
            and not cell.getMaster().getName().startswith("TIE")
            and function_of(cell.getMaster().getName())[0] == function]


def group_tie(cell, polarity):
    group = SPARE_CELL.match(cell.getName()).group(1)
    net = block.findNet(f"spare_{group}_{polarity}")
    if net is None:
        fail(f"group {group} of {plain(cell.getName())} has no {polarity} tie net")
    net.setDoNotTouch(False)
    return net


def release(cell):
    """Frees a spare from its ties, so that its inputs can be connected."""
    cell.setDoNotTouch(False)
    for iterm in cell.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and TIE_NET.match(iterm.getNet().getName()):
            iterm.getNet().setDoNotTouch(False)
            touched[iterm.getNet().getName()] = iterm.getNet()
            iterm.disconnect()
    taken.append(cell.getName())


class Gate:
    """A gate of the change, waiting for its spare. It may be built in more
    than one way, each a function of the fabric with its pins."""

    def __init__(self, name, choices, output, late=None, drive=1, spot=None, critical=False):
        for function, _ in choices:
            if function not in FABRIC:
                fail(f"{name} needs a {function}, which no group of the fabric holds and no rule of this script builds")
        self.name, self.choices, self.output = name, choices, output
        self.pins = choices[0][1]
        self.late, self.drive, self.spot, self.critical = late, drive, spot, critical
        self.spare = None
        self.note = ""


gates = []


def gate(name, function, pins, output, choices=None, **options):
    entry = Gate(name, choices or [(function, pins)], output, **options)
    gates.append(entry)
    shown = " or ".join(f"{function} ({', '.join(f'{pin}={value if isinstance(value, str) else plain(value.getName())}' for pin, value in pins.items())})"
                        for function, pins in entry.choices)
    note(f"  {name}: {shown} drives {plain(output.getName())}")
    return entry


def and2(name, early, late, output, **options):
    """early & late: an OA21 with the late input on its single B pin, or an
    AO21 with B tied low."""
    return gate(name, None, None, output, late=late, choices=[
        ("OA21", {"A1": early, "A2": early, "B": late}), ("AO21", {"A1": early, "A2": late, "B": "LOW"})], **options)


def or2(name, early, late, output, **options):
    """early | late: an AO21 with the late input on its single B pin, or an
    OA21 with B tied high."""
    return gate(name, None, None, output, late=late, choices=[
        ("AO21", {"A1": early, "A2": early, "B": late}), ("OA21", {"A1": early, "A2": late, "B": "HIGH"})], **options)


def net_id(value):
    return None if isinstance(value, str) else value.getId()


def wanted_place(entry):
    """The gate's spot, or the middle of its inputs' drivers and of its loads
    among the base cells. A gate of the change that it drives follows it."""
    if entry.spot is not None:
        return entry.spot
    points = []
    for value in entry.pins.values():
        if isinstance(value, str):
            continue
        source = driver(value)
        if source is not None and source.getInst().isPlaced():
            points.append(source.getInst().getLocation())
    points += [iterm.getInst().getLocation() for iterm in loads(entry.output)
               if iterm.getInst().isPlaced() and plain(iterm.getInst().getName()) not in taken_names()]
    return middle(points) if points else None


def taken_names():
    return {plain(name) for name in taken}


def gate_delay(master_name, pin):
    table = DELAYS.get(master_name)
    if table is None or pin not in table:
        fail(f"no delay of {master_name}/{pin} in the Liberty files")
    return table[pin]


def fastest_pin(master_name, group):
    return min(group, key=lambda pin: gate_delay(master_name, pin))


def map_gate(entry, point):
    """Takes the spare for a gate: on a path with little slack the one with the
    least delay and wire, elsewhere the nearest. Nothing is placed: a gate with
    no spare in reach stops the script."""
    candidates = []
    for function, pins in entry.choices:
        candidates += [(cell, function, pins) for cell in free_spares(function)
                       if function_of(cell.getMaster().getName())[1] >= entry.drive
                       and distance(cell, point) <= SPARE_REACH]
    if not candidates:
        others = [cell for function, _ in entry.choices for cell in free_spares(function)]
        nearest = f", the nearest free one {min(distance(c, point) for c in others):.1f} um away" if others else ""
        fail(f"{entry.name}: no free {' or '.join(f for f, _ in entry.choices)} spare of x{entry.drive} or more "
             f"within {SPARE_REACH:g} um of {point[0] / dbu:.2f} {point[1] / dbu:.2f}{nearest}")

    def late_group(function, pins):
        if entry.late is None:
            return FABRIC[function][0]
        late = entry.late.getId()
        return next(group for group in FABRIC[function] if any(net_id(pins[pin]) == late for pin in group))

    def speed(candidate):
        cell, function, pins = candidate
        master = cell.getMaster().getName()
        return gate_delay(master, fastest_pin(master, late_group(function, pins))) + \
            WIRE_PS_PER_UM * distance(cell, point)

    if entry.critical:
        chosen, function, pins = min(candidates, key=lambda c: (speed(c), distance(c[0], point)))
    else:
        chosen, function, pins = min(candidates, key=lambda c: (distance(c[0], point), speed(c)))
    release(chosen)
    master = chosen.getMaster().getName()
    pins = dict(pins)
    if entry.late is not None:
        group = late_group(function, pins)
        best = fastest_pin(master, group)
        late_pin = next(pin for pin in group if net_id(pins[pin]) == entry.late.getId())
        pins[late_pin], pins[best] = pins[best], pins[late_pin]
    for pin, value in pins.items():
        net = group_tie(chosen, value.lower()) if isinstance(value, str) else value
        connect(chosen, pin, net)
    out_pin = [iterm.getMTerm().getName() for iterm in chosen.getITerms() if iterm.isOutputSignal()][0]
    connect(chosen, out_pin, entry.output)
    entry.spare = chosen
    entry.note = f"{function}, {distance(chosen, point):.1f} um from its place" + \
        (", fastest in reach" if entry.critical else "")
    spare_lines.append((plain(chosen.getName()), entry.name, entry.note, entry.output))
    note(f"  {entry.name} is {plain(chosen.getName())} ({master.split('_ASAP7')[0]}), {entry.note}")


def map_gates():
    """Each gate goes to a spare once the gates that drive it have theirs, so
    that its place is known from the cells around it. Gates on the fan-in of a
    critical gate are critical too."""
    grown = True
    while grown:
        grown = False
        needed = {net_id(value) for entry in gates if entry.critical for _, pins in entry.choices for value in pins.values()}
        for entry in gates:
            if not entry.critical and entry.output.getId() in needed:
                entry.critical = grown = True
    pending = list(gates)
    while pending:
        outputs = {entry.output.getId() for entry in pending}
        ready = [entry for entry in pending if entry.spot is not None
                 or not any(net_id(value) in outputs for value in entry.pins.values())]
        placed = [(entry, wanted_place(entry)) for entry in ready]
        placed = [(entry, point) for entry, point in placed if point is not None]
        if not placed:
            fail(f"no place known for {', '.join(entry.name for entry in pending)}")
        entry, point = placed[0]
        pending.remove(entry)
        map_gate(entry, point)


# WRITE PORTS
# In the base revision alloc_select is alloc_enable itself, and the bank
# computes clear_select from it. Handing the write-port loads of alloc_enable
# the term alloc_enable & ~clear_enable gives both new selects at once, while
# the write bypass keeps reading alloc_enable.
def tie_high(spot, purpose):
    """The high tie net of the nearest spare group within reach."""
    ties = [cell for cell in block.getInsts() if SPARE_CELL.match(cell.getName()) and cell.getName().endswith("_tiehi")]
    near = sorted((cell for cell in ties if distance(cell, spot) <= SPARE_REACH), key=lambda cell: distance(cell, spot))
    if not near:
        fail(f"no spare high tie within {SPARE_REACH:g} um for {purpose}")
    net = output_net(near[0])
    net.setDoNotTouch(False)
    if near[0].getName() not in taken:
        taken.append(near[0].getName())
        spare_lines.append((plain(near[0].getName()), purpose, f"TIEHI, {distance(near[0], spot):.1f} um away", None))
    return net


note("write ports")
for b, port in enumerate(objects["ports"]):
    bank = f"g_bank[{b}].u_bank."
    alloc_enable, clear_enable = port["alloc_enable"], port["clear_enable"]
    write_loads = port["write_loads"]
    note(f" {bank[:-1]}: alloc_enable is {alloc_enable.getName()}, {len(write_loads)} write-port loads, "
         f"{len(port['bypass_loads'])} bypass loads")
    note(f" {bank[:-1]}: clear_enable is {clear_enable.getName()}")

    # The x1 spares are too weak for the write port's loads.
    alloc_enable_n = new_net(bank + "alloc_enable_n")
    gate(bank + "eco_alloc_enable_n", "INV", {"A": alloc_enable}, alloc_enable_n)
    alloc_select = new_net(bank + "alloc_select")
    gate(bank + "eco_alloc_select", "NOR2", {"A": alloc_enable_n, "B": clear_enable}, alloc_select, drive=2)
    move_loads(write_loads, alloc_select)

    # The clear grant is clear_enable alone in this revision. Where the bank
    # forms it as clear_enable & ~alloc_select, that input is tied high, so
    # that the grant keeps its base depth. Through the new select it missed
    # by 135 ps at the record_mask registers.
    grant_pin = port["grant_pin"]
    tie = tie_high(grant_pin.getInst().getLocation(), bank + "grant_tie")
    connect(grant_pin.getInst(), grant_pin.getMTerm().getName(), tie)
    note(f"  {plain(grant_pin.getInst().getName())}/{grant_pin.getMTerm().getName()} tied high, "
         f"{port['grant'].getName()} is clear_enable")

# SPARE FLOPS
# A spare flop is already on an ungated clock leaf and a scan chain, so only
# its D and its output loads change. QN moves to the new net, and its chain
# successor with it.
def successor(cell):
    following = [iterm for iterm in loads(pin_net(cell, "QN"))
                 if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(iterm.getInst().getMaster().getName())]
    return following[0] if len(following) == 1 else None


def chain_of(cell):
    """The chain number, from the scan input port behind the flop, through
    flops, buffers and inverters."""
    net = cell.findITerm("SI").getNet()
    for _ in range(20000):
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return int(re.search(r"\[(\d+)\]", ports[0]).group(1))
        cell = driver(net).getInst()
        net = cell.findITerm("SI" if SCAN_FLOP.match(cell.getMaster().getName()) else "A").getNet()
    fail(f"no scan input behind {plain(cell.getName())}")


def gated(cell):
    """True when the flop's clock comes through a clock gate."""
    source = driver(pin_net(cell, "CLK"))
    return source is not None and source.getInst().getMaster().getName().startswith("ICG")


taken_flops = []


def take_flop(flop, name, d_net, qn_net, purpose):
    release(flop)
    connect(flop, "D", d_net)
    # The chain successor may be a dont_touch spare flop: its SI moves all the same.
    chain_net = pin_net(flop, "QN")
    chain_net.setDoNotTouch(False)
    for iterm in loads(chain_net):
        follower = iterm.getInst()
        kept = follower.isDoNotTouch()
        follower.setDoNotTouch(False)
        connect(follower, iterm.getMTerm().getName(), qn_net)
        follower.setDoNotTouch(kept)
    for bterm in list(chain_net.getBTerms()):
        bterm.disconnect()
        bterm.connect(qn_net)
    connect(flop, "QN", qn_net)
    touched.pop(chain_net.getName(), None)
    odb.dbNet_destroy(chain_net)
    taken_flops.append((flop, qn_net))
    spare_lines.append((plain(flop.getName()), name, purpose, qn_net))
    note(f"  {name} is {plain(flop.getName())} (SDFHx1), {purpose}, on clock leaf "
         f"{pin_net(flop, 'CLK').getName()} and chain {chain_of(flop)}")


def spare_flop(name, d_net, qn_net, spot, reach=SPARE_REACH):
    """The nearest free spare flop on an ungated leaf within reach."""
    near = sorted((cell for cell in free_spares("SDFH") if distance(cell, spot) <= reach and not gated(cell)),
                  key=lambda cell: distance(cell, spot))
    if not near:
        fail(f"{name}: no free spare flop on an ungated leaf within {reach:g} um")
    take_flop(near[0], name, d_net, qn_net, f"flop, {distance(near[0], spot):.1f} um from its place")
    return near[0]


# CLONES
# A clone's D joins its original's D net, which is among the clear engine's
# latest, so the branch and the clone's own clock leaf are weighed before a
# flop is taken: the original keeps its slack less the branch, and the clone
# gets the original's arrival against its own leaf's required time.
SPARE_CLOCKS = {cell.getName(): arrival_at(cell, "CLK") for cell in block.getInsts()
                if SPARE_CELL.match(cell.getName()) and SCAN_FLOP.match(cell.getMaster().getName())}


def clone(original, name, qn_net):
    if gated(original):
        fail(f"{plain(original.getName())} is behind a clock gate, so its clone would need the enable in its D")
    if original.findITerm("RESET") is not None or original.findITerm("SETN") is not None:
        fail(f"{plain(original.getName())} has a reset, which its clone would need in its D")
    d_net = pin_net(original, "D")
    slack = slack_at(original, "D")
    own_clock = arrival_at(original, "CLK")
    choices = []
    weighed = []
    for cell in free_spares("SDFH"):
        away = distance(cell, original.getLocation())
        if away > CLONE_REACH or gated(cell):
            continue
        branch = STUB_PS_PER_UM * away + STUB_PIN_PS
        original_left = slack - branch
        clone_left = slack - branch + SPARE_CLOCKS[cell.getName()] - own_clock
        weighed.append(f"{plain(cell.getName())} {away:.1f} um: {original_left:.1f} / {clone_left:.1f} ps")
        if min(original_left, clone_left) >= CLONE_MARGIN:
            choices.append((away, cell, original_left, clone_left))
    if not choices:
        note(f"  no clone of {plain(original.getName())}: no spare flop within {CLONE_REACH:g} um leaves "
             f"{CLONE_MARGIN:g} ps on its D net ({slack:.1f} ps at SS in the base; original / clone: "
             f"{'; '.join(weighed) or 'none weighed'}), so its own QN feeds the first gate beside it")
        return None
    away, flop, original_left, clone_left = min(choices, key=lambda choice: choice[0])
    take_flop(flop, name, d_net, qn_net,
              f"clone of {plain(original.getName())}, {away:.1f} um away, D slack estimated {original_left:.1f} ps "
              f"at the original and {clone_left:.1f} ps at the clone (base {slack:.1f} ps)")
    return flop


# WRITE HOLD
# The banks of next cycle's allocation write are registered while a clear is
# picked (hold_mask), from the D inputs of write_valid_reg and the write_mask
# registers, which hold their load enables and resets. write_held is their
# match with request_mask. The request_mask registers are cloned beside the
# originals, whose QN already drive the clear engine, and the hold flops
# stand with the clones, so that the match is formed there and one net
# carries it to the stage hold.
note("write hold")
write_valid_reg = objects["write_valid"]
write_next_n = new_net("u_allocator.write_valid_next_n")
gate("u_allocator.eco_write_valid_next_n", "INV", {"A": pin_net(write_valid_reg, "D")}, write_next_n)

# pick_valid_reg starts the clear engine's own worst path, so its long wire
# to the allocator hangs on a buffer beside the register.
pick_valid_reg = objects["pick_valid"]
pick_valid_n = new_net("u_allocator.clear_pick_valid_n")
gate("u_allocator.eco_clear_pick_valid_n", "BUF", {"A": pin_net(pick_valid_reg, "QN")}, pick_valid_n,
     drive=4, spot=pick_valid_reg.getLocation())
# The load term stands among the write_mask registers, whose D inputs it meets.
write_mask_regs = objects["write_mask"]
hold_load = new_net("u_allocator.hold_mask_load")
gate("u_allocator.eco_hold_mask_load", "NOR2", {"A": write_next_n, "B": pick_valid_n}, hold_load, drive=2,
     spot=middle([cell.getLocation() for cell in write_mask_regs]))

# A register whose D net cannot take a clone's branch keeps its own QN for
# the match, whose first gate then stands beside it. Its base loads hang on
# the nearest free spare buffer on their way, so that the QN drives only
# that buffer and the match, the slowest QN first: request_mask[3]'s QN kept
# its 13.2 fF and read 193.8 ps at SS in the first release build's ECO,
# 53.7 ps short at the matrix through the stage hold.
def base_loads_on_buffer(original, qn_net):
    base_loads = loads(qn_net)
    if not base_loads:
        return
    target = middle([iterm.getInst().getLocation() for iterm in base_loads])
    buffers = sorted((spare for spare in free_spares("BUF") if distance(spare, original.getLocation()) <= SPARE_REACH),
                     key=lambda spare: distance(spare, original.getLocation()) + distance(spare, target))
    if not buffers:
        note(f"  no free spare buffer within {SPARE_REACH:g} um of {plain(original.getName())}: "
             f"its QN keeps its base loads")
        return
    release(buffers[0])
    base_net = new_net(plain(qn_net.getName()) + "_base")
    connect(buffers[0], "A", qn_net)
    connect(buffers[0], "Y", base_net)
    move_loads(base_loads, base_net)
    purpose = (f"BUF for the {len(base_loads)} base loads of {plain(original.getName())}/QN, "
               f"{distance(buffers[0], original.getLocation()):.1f} um away")
    spare_lines.append((plain(buffers[0].getName()), plain(base_net.getName()), purpose, base_net))
    note(f"  {plain(buffers[0].getName())} ({buffers[0].getMaster().getName().split('_ASAP7')[0]}) takes the "
         f"{len(base_loads)} base loads of {plain(original.getName())}/QN")


request_regs = objects["request_mask"]
request_n = []
unbuffered = []
for b, original in enumerate(request_regs):
    clone_n = new_net(f"u_clear.request_mask_clone_n[{b}]")
    if clone(original, f"u_clear.request_mask_clone[{b}]", clone_n) is None:
        touched.pop(clone_n.getName(), None)
        odb.dbNet_destroy(clone_n)
        clone_n = pin_net(original, "QN")
        unbuffered.append((original, clone_n))
    request_n.append(clone_n)
# The heaviest QN takes the nearest buffer first, by its delay at SS in the base.
for original, qn_net in sorted(unbuffered, key=lambda pair: arrival_at(pair[0], "CLK") - arrival_at(pair[0], "QN")):
    base_loads_on_buffer(original, qn_net)

# Each hold flop stands by the write_mask register whose next state it
# takes, since write_valid's next state is late once the stage hold takes
# write_held (a hold flop by request_mask missed by 1.5 ps at its D in run
# eco-slice-19), and its QN, which starts at the clock edge, carries the
# distance to the match.
hold_n = []
for b in range(4):
    write_mask_reg = write_mask_regs[b]
    hold_next = new_net(f"u_allocator.hold_mask_next[{b}]")
    and2(f"u_allocator.eco_hold_mask_next_{b}", hold_load, pin_net(write_mask_reg, "D"), hold_next,
         spot=write_mask_reg.getLocation())
    hold_n.append(new_net(f"u_allocator.hold_mask_n[{b}]"))
    spare_flop(f"u_allocator.hold_mask[{b}]_reg", hold_next, hold_n[b], write_mask_reg.getLocation(),
               reach=2 * SPARE_REACH)

# Both registers give only QN: each bank's term is a NOR2 of the complements,
# and write_held the NAND2 of two NOR2 pairs.
held = []
for b in range(4):
    held.append(new_net(f"u_allocator.write_held_bank_{b}"))
    gate(f"u_allocator.eco_write_held_bank_{b}", "NOR2", {"A": hold_n[b], "B": request_n[b]}, held[b])
idle_low = new_net("u_allocator.write_idle_banks_01")
gate("u_allocator.eco_write_idle_banks_01", "NOR2", {"A": held[0], "B": held[1]}, idle_low)
idle_high = new_net("u_allocator.write_idle_banks_23")
gate("u_allocator.eco_write_idle_banks_23", "NOR2", {"A": held[2], "B": held[3]}, idle_high)
write_held = new_net("u_allocator.write_held")
gate("u_allocator.eco_write_held", "NAND2", {"A": idle_low, "B": idle_high}, write_held, drive=2)

# STAGE HOLD
# The base hold is the head's long issue with no free token, and the zero
# test of free_count feeds nothing else. Its logic is followed forward to the
# first nets that fan out, each of which is then a function of the hold:
# advance-like nets fall with it and take ~write_held, issue-like nets rise
# with it and take write_held. The base net is the late input. On a net with
# little slack an inverter among its loads is replaced by a NOR2 or NAND2 of
# the base net and the held term, which takes the inverter's loads, so that
# the change adds no level there; the inverter keeps its place with its
# output open.
note("stage hold")
zero, hold_nets = objects["zero"], objects["hold_nets"]
note(f" free_count == 0 is {zero.getName()}")

write_held_n = None
for index, net in enumerate(hold_nets):
    low = Simulation(3, {zero.getId(): 0}).value(net)
    high = Simulation(3, {zero.getId(): MASK}).value(net)
    falls = high & ~low == 0
    rises = low & ~high == 0
    if falls == rises:
        fail(f"{net.getName()} is not monotone in the hold")
    slack = net_slack(net)
    held_loads = loads(net)
    anchor = middle([driver(net).getInst().getLocation()] + [iterm.getInst().getLocation() for iterm in held_loads])
    note(f" {net.getName()} {'falls' if falls else 'rises'} with the hold, {len(held_loads)} loads, "
         f"{slack:.1f} ps at SS in the base")
    if falls and write_held_n is None:
        write_held_n = new_net("u_allocator.write_held_n")
        gate("u_allocator.eco_write_held_n", "INV", {"A": write_held}, write_held_n, spot=anchor)
    term = write_held if rises else write_held_n
    kind = "hold" if rises else "advance"
    inverters = [iterm for iterm in held_loads if INVERTER.match(iterm.getInst().getMaster().getName())
                 and not list(output_net(iterm.getInst()).getBTerms())] if slack < CRITICAL_SLACK else []
    for count, iterm in enumerate(inverters):
        inverted = output_net(iterm.getInst())
        complement = new_net(f"u_allocator.stage_{kind}_{index}_n{count}")
        spot = middle([driver(net).getInst().getLocation()] + [pin.getInst().getLocation() for pin in loads(inverted)])
        gate(f"u_allocator.eco_stage_{kind}_{index}_n{count}", "NOR2" if rises else "NAND2",
             {"A": net, "B": term}, complement, late=net, drive=2, spot=spot, critical=True)
        move_loads(loads(inverted), complement)
        note(f"  {plain(iterm.getInst().getName())} ({iterm.getInst().getMaster().getName().split('_ASAP7')[0]}) "
             f"gives its {len(loads(complement))} loads to {plain(complement.getName())}")
    replaced = {iterm.getInst().getId() for iterm in inverters}
    rest = [iterm for iterm in held_loads if iterm.getInst().getId() not in replaced]
    if rest:
        patched = new_net(f"u_allocator.stage_{kind}_{index}")
        (or2 if rises else and2)(f"u_allocator.eco_stage_{kind}_{index}", term, net, patched, spot=anchor,
                                 critical=slack < CRITICAL_SLACK)
        move_loads(rest, patched)

# CLEAR BACKLOG
# Set from six draining tokens, cleared at two, with the synchronous reset of
# the other allocator registers. Only QN is on the flops, so the terms are
# built from the complements.
note("clear backlog")
depth_regs = objects["clear_depth"]
depth_n = [pin_net(cell, "QN") for cell in depth_regs]
reset_n_n = pin_net(objects["reset_n"], "QN")
backlog_n = new_net("u_allocator.clear_backlog_n")
depth_34 = new_net("u_allocator.clear_depth_3_or_4")
gate("u_allocator.eco_depth_3_or_4", "NAND2", {"A": depth_n[3], "B": depth_n[4]}, depth_34)
depth_56 = new_net("u_allocator.clear_depth_5_or_6")
gate("u_allocator.eco_depth_5_or_6", "NAND2", {"A": depth_n[5], "B": depth_n[6]}, depth_56)
below_8 = new_net("u_allocator.clear_depth_below_8")
gate("u_allocator.eco_depth_below_8", "NOR2", {"A": depth_34, "B": depth_56}, below_8)
below_6 = new_net("u_allocator.clear_depth_below_6")
gate("u_allocator.eco_depth_below_6", "OA21", {"A1": depth_n[2], "A2": depth_n[1], "B": below_8}, below_6)
below_4 = new_net("u_allocator.clear_depth_below_4")
and2("u_allocator.eco_depth_below_4", depth_n[2], below_8, below_4)
below_3 = new_net("u_allocator.clear_depth_below_3")
gate("u_allocator.eco_depth_below_3", "OA21", {"A1": depth_n[1], "A2": depth_n[0], "B": below_4}, below_3)
stays_clear = new_net("u_allocator.clear_backlog_next_n")
gate("u_allocator.eco_backlog_next_n", "OA21", {"A1": backlog_n, "A2": below_3, "B": below_6}, stays_clear)
backlog_next = new_net("u_allocator.clear_backlog_next")
gate("u_allocator.eco_backlog_next", "NOR2", {"A": reset_n_n, "B": stays_clear}, backlog_next)
spare_flop("u_allocator.clear_backlog_reg", backlog_next, backlog_n,
           middle([cell.getLocation() for cell in depth_regs]))

with open(os.path.join(os.path.dirname(base), "reports", "scan_stitch.rpt")) as stream:
    stitch = stream.read()
with open(os.path.join(build, "reports", "scan_stitch.rpt"), "w") as stream:
    stream.write(stitch)

# ALLOC_READY
# hold_ahead is clear_pick_valid & write_valid_next, and write_valid_next is
# the D input of write_valid_reg, whose reset term alloc_ready shares. That D
# net is late once the stage hold takes write_held, so it is inverted at
# alloc_ready's register, 50 um from write_valid's, and both late terms meet
# in the last gate there, which takes its spare first (an inverter beside write_valid and a buffer across
# the slice cost 118 ps in the first release build).
note("alloc_ready")
ready_reg = objects["alloc_ready"]
ready_d = pin_net(ready_reg, "D")
ready_write_n = new_net("u_allocator.alloc_ready_write_valid_next_n")
gate("u_allocator.eco_alloc_ready_write_valid_next_n", "INV", {"A": pin_net(write_valid_reg, "D")}, ready_write_n,
     spot=ready_reg.getLocation())
ready_base = new_net("u_allocator.alloc_ready_base")
ready_next = new_net("u_allocator.alloc_ready_next")
gate("u_allocator.eco_alloc_ready_next", "OA21", {"A1": pick_valid_n, "A2": ready_write_n, "B": ready_base},
     ready_next, late=ready_base, spot=ready_reg.getLocation())
and2("u_allocator.eco_alloc_ready_base", backlog_n, ready_d, ready_base, spot=ready_reg.getLocation())
connect(ready_reg, "D", ready_next)

# ALLOC_TOKEN_VALID
note("alloc_token_valid")
port_buffer = objects["token_valid_buffer"]
token_valid = new_net("u_allocator.alloc_token_valid")
gate("u_allocator.eco_alloc_token_valid", "NOR2",
     {"A": pin_net(write_valid_reg, "QN"), "B": pin_net(objects["issue_done_valid"], "QN")},
     token_valid)
connect(port_buffer, "A", token_valid)

# A change given as a file adds its gates here, to try the mapper on it.
if case:
    note(f"case {case}")
    exec(compile(open(case).read(), case, "exec"))

# SPARES FOR THE GATES
note("spares")
map_gates()

# FAR LOADS
# An x1 or x2 spare drives loads over FAR_LOAD away through the nearest free
# spare buffer within reach of it (a spare flop's QN to alloc_ready's gate
# read 348 ps of slew at SS in run eco-slice-10).
drivers = [(flop, net) for flop, net in taken_flops] + [(entry.spare, entry.output) for entry in gates]
for cell, net in drivers:
    if function_of(cell.getMaster().getName())[1] >= 4:
        continue
    far = [iterm for iterm in loads(net) if iterm.getInst().isPlaced()
           and distance(iterm.getInst(), cell.getLocation()) > FAR_LOAD]
    if not far:
        continue
    # The buffer stands toward the loads, which its own wire then reaches.
    target = middle([iterm.getInst().getLocation() for iterm in far])
    buffers = sorted((spare for spare in free_spares("BUF") if distance(spare, cell.getLocation()) <= SPARE_REACH),
                     key=lambda spare: distance(spare, cell.getLocation()) + distance(spare, target))
    if not buffers:
        fail(f"{len(far)} loads of {plain(net.getName())} lie over {FAR_LOAD:g} um away, and no spare buffer is near")
    release(buffers[0])
    far_net = new_net(plain(net.getName()) + "_far")
    connect(buffers[0], "A", net)
    connect(buffers[0], "Y", far_net)
    move_loads(far, far_net)
    purpose = f"BUF for the far loads of {plain(net.getName())}, {distance(buffers[0], cell.getLocation()):.1f} um away"
    spare_lines.append((plain(buffers[0].getName()), plain(far_net.getName()), purpose, far_net))
    note(f"  {plain(buffers[0].getName())} drives the {len(far)} loads of {plain(net.getName())} over "
         f"{FAR_LOAD:g} um from {plain(cell.getName())}")

# DEAD LOGIC
# Cells whose loads the change took keep their place with the output open,
# as a change on the metal layers alone leaves them.
left_open = []
for name in list(touched):
    net = block.findNet(name)
    if net is None or net.getSigType() in ("POWER", "GROUND") or loads(net) or list(net.getBTerms()):
        continue
    source = driver(net)
    cell = source.getInst() if source is not None else None
    if cell is None or SPARE_CELL.match(cell.getName()):
        continue
    touched.pop(name)
    odb.dbNet_destroy(net)
    left_open.append(f"{plain(cell.getName())} ({cell.getMaster().getName().split('_ASAP7')[0]})")
note(f"left with the output open: {', '.join(left_open) if left_open else 'none'}")

# Tie nets that still hold spares stay untouchable.
for net in block.getNets():
    if TIE_NET.match(net.getName()) and loads(net):
        net.setDoNotTouch(True)

# ROUTING
signal_nets = sorted({net.getName(): net for net in touched.values()
                      if block.findNet(net.getName()) is not None and net.getSigType() not in ("POWER", "GROUND")}.items())
for name, net in signal_nets:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
functions = {}
for spare_name in taken:
    function = "TIEHI" if spare_name.endswith("_tiehi") else function_of(block.findInst(spare_name).getMaster().getName())[0]
    functions[function] = functions.get(function, 0) + 1
note(f"0 new cells, {len(taken)} spares taken ({', '.join(f'{count} {name}' for name, count in sorted(functions.items()))}), "
     f"{len(signal_nets)} nets routed again")
with open(os.path.join(build, "reports", "eco_spares.rpt"), "w") as stream:
    for spare_name, purpose, text, net in spare_lines:
        net_name = f"; drives {plain(net.getName())}" if net is not None else ""
        stream.write(f"taken {spare_name} for {purpose}: {text}{net_name}\n")
    stream.write(f"spares taken {len(spare_lines)}\n")
with open(os.path.join(build, "reports", "eco.rpt"), "w") as stream:
    stream.write("\n".join(report_lines) + "\n")
    stream.write("nets routed again\n")
    for name, _ in signal_nets:
        stream.write(f"  {plain(name)}\n")

tcl("eco_placed_timing" if placed_base else "eco_route")
