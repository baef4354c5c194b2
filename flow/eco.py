import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import level  # noqa: E402
import netsim  # noqa: E402

BUFFER = re.compile(r"^BUFx\w+_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
WRITE_PINS = re.compile(r"^(wen_in|waddr_in|wdata_in|wmask_in)")
CLEAR_SIDE = re.compile(r"^(u_clear|u_allocator)\.")
SPARE_REACH = 15.0                         # um from the middle of a gate's pins to a spare it may use

config = level.load()
build = os.environ["BUILD_DIR"]
base = os.environ["ECO_BASE"]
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
# that the router sees every net whose pins they change.
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/eco_route.tcl")
tcl(f"eco_open {base}")
db = openroad.get_db()
block = openroad.get_db_block()
dbu = block.getDbUnitsPerMicron()


def inst(name):
    found = block.findInst(escaped(name))
    if found is None:
        fail(f"no instance {name}")
    return found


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


def through_buffers_back(net):
    """The logic net behind a chain of buffers."""
    while True:
        source = driver(net)
        if source is None or not BUFFER.match(source.getInst().getMaster().getName()):
            return net
        net = source.getInst().findITerm("A").getNet()


# SIMULATION
FUNCTIONS = netsim.liberty_functions(config["lib_dir"])
MASK = netsim.MASK


def Simulation(seed, forced=None):
    return netsim.Simulation(FUNCTIONS, seed, forced)


# EDITS
# Every net whose pins change is kept, so that only those lose their wires.
touched = {}
new_cells = []
spare_lines = []
spotted = set()


def connect(instance, pin, net):
    iterm = instance.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        touched[old.getName()] = old
        iterm.disconnect()
    iterm.connect(net)
    touched[net.getName()] = net


def new_net(name):
    if block.findNet(escaped(name)) is not None:
        fail(f"net {name} exists already")
    return odb.dbNet_create(block, escaped(name))


# SPARES
# A gate or flop is taken from the spare fabric when a free spare of its
# function, at least its drive and at least its threshold speed lies within
# SPARE_REACH of the middle of its pins. Otherwise a new cell is placed, and
# the record says why: no spare of that function in the fabric (master), none
# left within reach (reach), only weaker ones within reach (drive), or only
# slower thresholds within reach (timing).
SPARE_CELL = re.compile(r"^spare_g\d+_")
CELL_NAME = re.compile(r"^([A-Z]+\d*[A-Z]*?)x(\d+)f?_ASAP7_75t_(R|L|SL)$")
TIE_NET = re.compile(r"^spare_g\d+_(low|high)$")
VT_SPEED = {"R": 0, "L": 1, "SL": 2}
taken = []
new_reasons = {}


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


def distance(cell, point):
    return (abs(cell.getLocation()[0] - point[0]) + abs(cell.getLocation()[1] - point[1])) / dbu


def release(cell, purpose):
    """Frees a spare from its tie, so that its inputs can be connected."""
    cell.setDoNotTouch(False)
    for iterm in cell.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and TIE_NET.match(iterm.getNet().getName()):
            iterm.getNet().setDoNotTouch(False)
            touched[iterm.getNet().getName()] = iterm.getNet()
            iterm.disconnect()
    taken.append(cell.getName())
    spare_lines.append(f"taken {cell.getName()} for {purpose}")


def spare(master_name, middle, purpose):
    """The nearest suitable free spare within reach, freed from its tie, or None
    with the reason noted for the new cell."""
    function, drive, vt = function_of(master_name)
    candidates = free_spares(function)
    if not candidates:
        return None, "master"
    if middle is None:
        return None, "reach"
    near = [cell for cell in candidates if distance(cell, middle) <= SPARE_REACH]
    suitable = [cell for cell in near
                if function_of(cell.getMaster().getName())[1] >= drive
                and VT_SPEED[function_of(cell.getMaster().getName())[2]] >= VT_SPEED[vt]]
    if not suitable:
        if not near:
            nearest = min(distance(cell, middle) for cell in candidates)
            return None, f"reach (nearest free {function} {nearest:.1f} um)"
        if any(function_of(cell.getMaster().getName())[1] < drive for cell in near) and \
                not any(function_of(cell.getMaster().getName())[1] >= drive for cell in near):
            return None, "drive"
        return None, "timing"
    cell = min(suitable, key=lambda candidate: distance(candidate, middle))
    release(cell, purpose)
    return cell, None


def tie_high(name, cell_name, spot):
    """The high tie net of the nearest spare group within reach, or a new tie cell's net."""
    ties = [cell for cell in block.getInsts() if SPARE_CELL.match(cell.getName()) and cell.getName().endswith("_tiehi")]
    near = sorted((cell for cell in ties if distance(cell, spot) <= SPARE_REACH), key=lambda cell: distance(cell, spot))
    if near:
        net = output_net(near[0])
        net.setDoNotTouch(False)
        if near[0].getName() not in taken:
            taken.append(near[0].getName())
            spare_lines.append(f"taken {near[0].getName()} for {plain(cell_name)}")
        note(f"  {plain(near[0].getName())} (TIEHI, spare) drives {plain(net.getName())}")
        return net
    net = new_net(name)
    reason = "reach" if ties else "master"
    gate(cell_name, "TIEHIx1_ASAP7_75t_R", {}, net, spot=spot, reason=reason)
    return net


def supplies(instance):
    for iterm in instance.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(block.findNet("VDD"))
        elif iterm.getSigType() == "GROUND":
            iterm.connect(block.findNet("VSS"))


def gate(name, master_name, inputs, output, spot=None, reason=None):
    """A new cell named NAME, placed at SPOT if one is given. Once every edit
    is made, a spare of the fabric takes its place where one is suitable
    (spares_for_gates)."""
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    cell = odb.dbInst_create(block, master, escaped(name))
    if cell is None:
        fail(f"instance {name} exists already")
    cell.setSourceType("NETLIST")
    supplies(cell)
    new_cells.append(cell)
    if reason is not None:
        new_reasons[plain(name)] = (master_name.split("_ASAP7")[0], reason)
    if spot is not None:
        cell.setLocation(*spot)
        cell.setPlacementStatus("PLACED")
        spotted.add(cell.getId())
    for pin, net in inputs.items():
        connect(cell, pin, net)
    out_pin = [m.getName() for m in cell.getMaster().getMTerms()
               if m.getSigType() == "SIGNAL" and m.getIoType() == "OUTPUT"][0]
    connect(cell, out_pin, output)
    note(f"  {plain(cell.getName())} ({master_name.split('_ASAP7')[0]}) drives {plain(output.getName())}")
    return cell


def wanted_place(cell):
    """Where a new gate belongs: its spot, or the middle of the placed cells
    on its nets, its loads included, ignoring nets with many pins."""
    if cell.getId() in spotted:
        return cell.getLocation()
    points = []
    for iterm in cell.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() != "SIGNAL" or net.getITermCount() > 16 or net.getSigType() == "CLOCK":
            continue
        points += [other.getInst().getLocation() for other in net.getITerms()
                   if other.getInst().getId() != cell.getId() and other.getInst().isPlaced()]
    if not points:
        return None
    return sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points)


def spares_for_gates():
    """Each new gate, once its loads are known, goes to the nearest suitable
    spare of the fabric within reach of where it belongs. A gate that stays new
    is put there for now, so that the gates after it can be judged too."""
    pending = [cell for cell in new_cells if not SCAN_FLOP.match(cell.getMaster().getName())
               and plain(cell.getName()) not in new_reasons]
    while pending:
        ready = [(cell, wanted_place(cell)) for cell in pending]
        ready = [(cell, point) for cell, point in ready if point is not None]
        if not ready:
            for cell in pending:
                new_reasons[plain(cell.getName())] = (cell.getMaster().getName().split("_ASAP7")[0],
                                                       "reach (no placed cell on its nets)")
            return
        for cell, point in ready:
            pending.remove(cell)
            name = plain(cell.getName())
            master_name = cell.getMaster().getName()
            chosen, reason = spare(master_name, point, name)
            if chosen is None:
                new_reasons[name] = (master_name.split("_ASAP7")[0], reason)
                if cell.getId() not in spotted:
                    cell.setLocation(*point)
                    cell.setPlacementStatus("PLACED")
                continue
            for iterm in list(cell.getITerms()):
                net = iterm.getNet()
                if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                iterm.disconnect()
                connect(chosen, pin, net)
            note(f"  {name} ({master_name.split('_ASAP7')[0]}) is {plain(chosen.getName())} "
                 f"({chosen.getMaster().getName().split('_ASAP7')[0]}), {distance(chosen, point):.1f} um from its place")
            new_cells.remove(cell)
            spotted.discard(cell.getId())
            odb.dbInst_destroy(cell)


def move_loads(iterms, net):
    for iterm in iterms:
        connect(iterm.getInst(), iterm.getMTerm().getName(), net)


# WRITE PORTS
# In the base revision alloc_select is alloc_enable itself, and the bank
# computes clear_select from it. Handing the write-port loads of alloc_enable
# the term alloc_enable & ~clear_enable gives both new selects at once, while
# the write bypass keeps reading alloc_enable.
def cone_ends(iterm, bank):
    ends = set()
    stack = [iterm]
    seen = set()
    while stack:
        current = stack.pop()
        cell = current.getInst()
        master = cell.getMaster()
        pin = current.getMTerm().getName()
        if master.isBlock():
            ends.add("write port" if WRITE_PINS.match(pin) else f"macro {pin}")
            continue
        if master.isSequential():
            inside = plain(cell.getName()).startswith(bank)
            ends.add("write clock gate" if inside and "u_write_gate" in cell.getName()
                     else f"register {plain(cell.getName())}")
            continue
        if not BUFFER.match(master.getName()) and not plain(cell.getName()).startswith(bank):
            ends.add("clear grant" if CLEAR_SIDE.match(plain(cell.getName())) else f"cell {plain(cell.getName())}")
            continue
        if cell.getId() in seen:
            continue
        seen.add(cell.getId())
        net = output_net(cell)
        if net is not None:
            if list(net.getBTerms()):
                ends.add(f"port {net.getName()}")
            stack += loads(net)
    return ends


def split_loads(net, bank):
    """Write-port loads and bypass loads of alloc_enable. A buffer whose loads
    all go one way moves as a whole, else its loads move one by one."""
    write, bypass = [], []
    for iterm in loads(net):
        cell = iterm.getInst()
        if BUFFER.match(cell.getMaster().getName()):
            below_write, below_bypass = split_loads(output_net(cell), bank)
            if not below_bypass:
                write.append(iterm)
            elif not below_write:
                bypass.append(iterm)
            else:
                write += below_write
                bypass += below_bypass
            continue
        ends = cone_ends(iterm, bank)
        write_side = ends <= {"write port", "write clock gate", "clear grant"}
        bypass_side = all(end.startswith(("register " + bank, "cell u_lane")) for end in ends)
        if write_side == bypass_side:
            fail(f"{plain(cell.getName())} of {bank} reaches {sorted(ends)}")
        (write if write_side else bypass).append(iterm)
    return write, bypass


note("write ports")
write_valid_reg = inst("u_allocator.write_valid_reg")
check = Simulation(1)
for b in range(4):
    bank = f"g_bank[{b}].u_bank."
    macro = inst(bank + "u_ram.u_macro")
    alloc_enable = through_buffers_back(pin_net(macro, "wdata_in[7]"))
    expected = check.register(write_valid_reg) & check.register(inst(f"u_allocator.write_mask[{b}]_reg"))
    if check.value(alloc_enable) != expected:
        fail(f"{alloc_enable.getName()} behind {bank}u_ram.u_macro/wdata_in[7] is not write_valid & write_mask[{b}]")
    write_loads, bypass_loads = split_loads(alloc_enable, bank)
    note(f" {bank[:-1]}: alloc_enable is {alloc_enable.getName()}, {len(write_loads)} write-port loads, "
         f"{len(bypass_loads)} bypass loads")

    # clear_enable is taken where the bank already reads it. Built afresh from
    # request_valid_reg, the four banks' loads on that register's output broke
    # the slew limit and cost 418 ps of setup (run eco-slice-1).
    expected = check.register(inst("u_clear.request_valid_reg")) & check.register(inst(f"u_clear.request_mask[{b}]_reg"))
    clear_enable = None
    for cell in block.getInsts():
        if plain(cell.getName()).startswith(bank) and clear_enable is None:
            for iterm in cell.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    net = through_buffers_back(iterm.getNet())
                    if check.value(net) == expected:
                        clear_enable = net
                        break
    if clear_enable is None:
        fail(f"no input of {bank[:-1]} is request_valid & request_mask[{b}]")
    note(f" {bank[:-1]}: clear_enable is {clear_enable.getName()}")
    alloc_enable_n = new_net(bank + "alloc_enable_n")
    gate(bank + "eco_alloc_enable_n", "INVx1_ASAP7_75t_R", {"A": alloc_enable}, alloc_enable_n)

    # The spares' x1 drive is too weak for the write port's loads.
    alloc_select = new_net(bank + "alloc_select")
    gate(bank + "eco_alloc_select", "NOR2x2_ASAP7_75t_R", {"A": alloc_enable_n, "B": clear_enable}, alloc_select)
    move_loads(write_loads, alloc_select)

    # The clear grant is clear_enable alone in this revision. Where the bank
    # forms it as clear_enable & ~alloc_select, that input is tied high, so
    # that the grant keeps its base depth. Through the new select it missed
    # by 135 ps at the record_mask registers.
    for iterm in loads(alloc_select):
        inverter = iterm.getInst()
        if not inverter.getMaster().getName().startswith("INVx") or "clear grant" not in cone_ends(iterm, bank):
            continue
        select_n = output_net(inverter)
        for grant_pin in loads(select_n):
            if cone_ends(grant_pin, bank) != {"clear grant"}:
                continue
            grant = output_net(grant_pin.getInst())
            if Simulation(4, {select_n.getId(): MASK}).value(grant) != Simulation(4).value(clear_enable):
                fail(f"{grant.getName()} is not clear_enable with {select_n.getName()} high")
            tie = tie_high(bank + "grant_tie", bank + "eco_grant_tie", grant_pin.getInst().getLocation())
            connect(grant_pin.getInst(), grant_pin.getMTerm().getName(), tie)
            note(f"  {plain(grant_pin.getInst().getName())}/{grant_pin.getMTerm().getName()} tied high, "
                 f"{grant.getName()} is clear_enable")

# SCAN FLOPS
# A new register joins the clock tree leaf that drives most of the 8 allocator
# registers nearest to its place, and follows the nearest of them in its scan
# chain.
chains_grown = {}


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


taken_flops = []
FAR_LOAD = 30.0                            # um from a spare flop to a load that its x1 QN should not drive


def take_spare_flop(name, d_net, qn_net, spot):
    """The nearest free spare flop within reach, which is already on a clock leaf
    and a chain: only its D and its output loads change. QN moves to the new
    net, and its chain successor with it."""
    near = sorted((cell for cell in free_spares("SDFH") if distance(cell, spot) <= SPARE_REACH),
                  key=lambda cell: distance(cell, spot))
    if not near:
        flops = free_spares("SDFH")
        if not flops:
            return None, "master"
        return None, f"reach (nearest free SDFH {min(distance(cell, spot) for cell in flops):.1f} um)"
    flop = near[0]
    release(flop, plain(name))
    connect(flop, "D", d_net)

    chain_net = pin_net(flop, "QN")
    for iterm in loads(chain_net):
        connect(iterm.getInst(), iterm.getMTerm().getName(), qn_net)
    for bterm in list(chain_net.getBTerms()):
        bterm.disconnect()
        bterm.connect(qn_net)
    connect(flop, "QN", qn_net)
    touched.pop(chain_net.getName(), None)
    odb.dbNet_destroy(chain_net)
    taken_flops.append((flop, qn_net))
    note(f"  {plain(flop.getName())} (SDFHx1, spare) for {name}, {distance(flop, spot):.1f} um away, "
         f"on clock leaf {pin_net(flop, 'CLK').getName()} and chain {chain_of(flop)}")
    return flop, None


def scan_flop(name, d_net, qn_net, spot):
    flop, reason = take_spare_flop(name, d_net, qn_net, spot)
    if flop is not None:
        return flop
    new_reasons[name] = ("SDFHx1", reason)
    flop = odb.dbInst_create(block, db.findMaster("SDFHx1_ASAP7_75t_R"), escaped(name))
    flop.setSourceType("NETLIST")
    supplies(flop)
    new_cells.append(flop)
    flop.setLocation(*spot)
    flop.setPlacementStatus("PLACED")
    spotted.add(flop.getId())

    def distance(cell):
        return abs(cell.getLocation()[0] - spot[0]) + abs(cell.getLocation()[1] - spot[1])

    # Flops behind the record clock gates are left out, since their clock is gated.
    neighbours = sorted((cell for cell in block.getInsts()
                         if plain(cell.getName()).startswith("u_allocator.") and SCAN_FLOP.match(cell.getMaster().getName())
                         and cell.getId() != flop.getId() and pin_net(cell, "CLK").getName().startswith("clknet_")),
                        key=distance)
    leaves = {}
    for cell in neighbours[:8]:
        net = pin_net(cell, "CLK")
        leaves[net.getName()] = leaves.get(net.getName(), 0) + 1
    leaf = block.findNet(max(leaves, key=leaves.get))
    connect(flop, "CLK", leaf)
    connect(flop, "D", d_net)
    connect(flop, "QN", qn_net)
    note(f"  {name} (SDFHx1, new, {reason}) on clock leaf {leaf.getName()}, "
         f"which drives {leaves[leaf.getName()]} of its 8 nearest allocator flops")

    previous = next(cell for cell in neighbours if successor(cell) is not None)
    following = successor(previous)
    connect(flop, "SI", pin_net(previous, "QN"))
    connect(flop, "SE", pin_net(previous, "SE"))
    connect(following.getInst(), "SI", qn_net)
    chain = chain_of(previous)
    chains_grown[chain] = chains_grown.get(chain, 0) + 1
    note(f"  scan chain {chain}: {plain(previous.getName())} -> {name} -> {plain(following.getInst().getName())}")
    return flop


# WRITE HOLD
# The banks of next cycle's allocation write are registered while a clear is
# picked (hold_mask), from the D inputs of write_valid_reg and the write_mask
# registers, which hold their load enables and resets. write_held is their
# match with the request_mask registers, one OAI22 level from the flops.
note("write hold")
write_next_n = new_net("u_allocator.write_valid_next_n")
gate("u_allocator.eco_write_valid_next_n", "INVx2_ASAP7_75t_R", {"A": pin_net(write_valid_reg, "D")}, write_next_n)

# pick_valid_reg starts the clear engine's own worst path, so its long wire
# to the allocator hangs on a buffer beside the register.
pick_valid_reg = inst("u_clear.pick_valid_reg")
pick_valid_n = new_net("u_allocator.clear_pick_valid_n")
gate("u_allocator.eco_clear_pick_valid_n", "BUFx4f_ASAP7_75t_R", {"A": pin_net(pick_valid_reg, "QN")}, pick_valid_n,
     spot=pick_valid_reg.getLocation())
hold_load = new_net("u_allocator.hold_mask_load")
gate("u_allocator.eco_hold_mask_load", "NOR2x2_ASAP7_75t_R", {"A": write_next_n, "B": pick_valid_n}, hold_load)

hold_n = []
for b in range(4):
    write_mask_reg = inst(f"u_allocator.write_mask[{b}]_reg")
    hold_next = new_net(f"u_allocator.hold_mask_next[{b}]")
    gate(f"u_allocator.eco_hold_mask_next_{b}", "AND2x2_ASAP7_75t_R", {"A": pin_net(write_mask_reg, "D"), "B": hold_load},
         hold_next)
    hold_n.append(new_net(f"u_allocator.hold_mask_n[{b}]"))
    scan_flop(f"u_allocator.hold_mask[{b}]_reg", hold_next, hold_n[b], write_mask_reg.getLocation())

request_n = [pin_net(inst(f"u_clear.request_mask[{b}]_reg"), "QN") for b in range(4)]
held_low = new_net("u_allocator.write_held_banks_01")
gate("u_allocator.eco_write_held_banks_01", "OAI22x1_ASAP7_75t_R",
     {"A1": hold_n[0], "A2": request_n[0], "B1": hold_n[1], "B2": request_n[1]}, held_low)
held_high = new_net("u_allocator.write_held_banks_23")
gate("u_allocator.eco_write_held_banks_23", "OAI22x1_ASAP7_75t_R",
     {"A1": hold_n[2], "A2": request_n[2], "B1": hold_n[3], "B2": request_n[3]}, held_high)
write_held = new_net("u_allocator.write_held")
gate("u_allocator.eco_write_held", "OR2x2_ASAP7_75t_R", {"A": held_low, "B": held_high}, write_held)
write_held_n = new_net("u_allocator.write_held_n")
gate("u_allocator.eco_write_held_n", "NOR2x1_ASAP7_75t_R", {"A": held_low, "B": held_high}, write_held_n)

# STAGE HOLD
# The base hold is the head's long issue with no free token, and the zero
# test of free_count feeds nothing else. Its logic is followed forward to the
# first nets that fan out, each of which is then a function of the hold:
# advance-like nets fall with it and take ~write_held, issue-like nets rise
# with it and take write_held.
note("stage hold")
free_count = [inst(f"u_allocator.free_count[{k}]_reg") for k in range(7)]
zero, hold_nets = netsim.stage_hold(block, FUNCTIONS, [pin_net(flop, "QN") for flop in free_count])
if zero is None:
    fail("no net of the free_count registers is their zero test")
note(f" free_count == 0 is {zero.getName()}")

for index, net in enumerate(hold_nets):
    low = Simulation(3, {zero.getId(): 0}).value(net)
    high = Simulation(3, {zero.getId(): MASK}).value(net)
    falls = high & ~low == 0
    rises = low & ~high == 0
    if falls == rises:
        fail(f"{net.getName()} is not monotone in the hold")
    held_loads = loads(net)
    if falls:
        patched = new_net(f"u_allocator.stage_advance_{index}")
        gate(f"u_allocator.eco_stage_advance_{index}", "AND2x2_ASAP7_75t_SL", {"A": net, "B": write_held_n}, patched)
    else:
        patched = new_net(f"u_allocator.stage_hold_{index}")
        gate(f"u_allocator.eco_stage_hold_{index}", "OR2x2_ASAP7_75t_SL", {"A": net, "B": write_held}, patched)
    move_loads(held_loads, patched)
    note(f" {net.getName()} {'falls' if falls else 'rises'} with the hold, {len(held_loads)} loads moved")

# CLEAR BACKLOG
# Set from six draining tokens, cleared at two, with the synchronous reset of
# the other allocator registers. Only QN is on the flops, so the terms are
# built from the complements.
note("clear backlog")
depth_n = [pin_net(inst(f"u_allocator.clear_depth[{k}]_reg"), "QN") for k in range(7)]
reset_n_n = pin_net(inst("reset_n_reg"), "QN")
backlog_n = new_net("u_allocator.clear_backlog_n")
upper_n = new_net("u_allocator.clear_depth_below_8")
gate("u_allocator.eco_depth_below_8", "AND4x1_ASAP7_75t_R",
     {"A": depth_n[3], "B": depth_n[4], "C": depth_n[5], "D": depth_n[6]}, upper_n)
below_6 = new_net("u_allocator.clear_depth_below_6")
gate("u_allocator.eco_depth_below_6", "OA21x2_ASAP7_75t_R",
     {"A1": depth_n[2], "A2": depth_n[1], "B": upper_n}, below_6)
below_3 = new_net("u_allocator.clear_depth_below_3")
gate("u_allocator.eco_depth_below_3", "OA211x2_ASAP7_75t_R",
     {"A1": depth_n[1], "A2": depth_n[0], "B": depth_n[2], "C": upper_n}, below_3)
stays_clear = new_net("u_allocator.clear_backlog_next_n")
gate("u_allocator.eco_backlog_next_n", "OA21x2_ASAP7_75t_R",
     {"A1": backlog_n, "A2": below_3, "B": below_6}, stays_clear)
backlog_next = new_net("u_allocator.clear_backlog_next")
gate("u_allocator.eco_backlog_next", "NOR2x1_ASAP7_75t_R", {"A": reset_n_n, "B": stays_clear}, backlog_next)

# The flop stands among the clear_depth registers.
depth_flops = [inst(f"u_allocator.clear_depth[{k}]_reg") for k in range(7)]
x = sum(cell.getLocation()[0] for cell in depth_flops) // 7
y = sum(cell.getLocation()[1] for cell in depth_flops) // 7
scan_flop("u_allocator.clear_backlog_reg", backlog_next, backlog_n, (x, y))

with open(os.path.join(os.path.dirname(base), "reports", "scan_stitch.rpt")) as stream:
    stitch = stream.read()
for chain, grown in chains_grown.items():
    stitch = re.sub(rf"^chain {chain} (\d+) flops", lambda m: f"chain {chain} {int(m.group(1)) + grown} flops", stitch,
                    flags=re.M)
with open(os.path.join(build, "reports", "scan_stitch.rpt"), "w") as stream:
    stream.write(stitch)

# ALLOC_READY
# hold_ahead is clear_pick_valid & write_valid_next, and write_valid_next is
# the D input of write_valid_reg, whose reset term alloc_ready shares.
note("alloc_ready")
ready_reg = inst("u_allocator.alloc_ready_reg")
ready_d = pin_net(ready_reg, "D")

# The gate stands beside alloc_ready_reg. Placed among its pins, it put about
# 60 um of wire on the late base term, and only the early terms should cross
# the slice.
ready_next = new_net("u_allocator.alloc_ready_next")
gate("u_allocator.eco_alloc_ready_next", "OA211x2_ASAP7_75t_R",
     {"A1": pick_valid_n, "A2": write_next_n, "B": ready_d, "C": backlog_n}, ready_next, spot=ready_reg.getLocation())
connect(ready_reg, "D", ready_next)

# ALLOC_TOKEN_VALID
note("alloc_token_valid")
port = block.findBTerm("alloc_token_valid")
port_buffer = driver(port.getNet()).getInst()
token_valid = new_net("u_allocator.alloc_token_valid")
gate("u_allocator.eco_alloc_token_valid", "NOR2x1_ASAP7_75t_R",
     {"A": pin_net(write_valid_reg, "QN"), "B": pin_net(inst("u_allocator.issue_done_valid_reg"), "QN")},
     token_valid)
connect(port_buffer, "A", token_valid)

# SPARES FOR THE NEW GATES
note("spares")
spares_for_gates()

# FAR LOADS OF THE SPARE FLOPS
# A spare flop's QN is x1, and a load far across the slice broke the slew
# limit (clear_backlog_n to alloc_ready's gate, 348 ps at SS in run
# eco-slice-10). Loads over FAR_LOAD away hang on the nearest free spare
# buffer within reach of the flop.
for flop, net in taken_flops:
    far = [iterm for iterm in loads(net) if iterm.getInst().isPlaced()
           and distance(iterm.getInst(), flop.getLocation()) > FAR_LOAD]
    if not far:
        continue
    buffers = sorted((cell for cell in free_spares("BUF") if distance(cell, flop.getLocation()) <= SPARE_REACH),
                     key=lambda cell: distance(cell, flop.getLocation()))
    if not buffers:
        note(f"  {len(far)} loads of {plain(net.getName())} lie over {FAR_LOAD:.0f} um away, and no spare buffer is near")
        continue
    release(buffers[0], f"{plain(net.getName())} far loads")
    far_net = new_net(plain(net.getName()) + "_far")
    connect(buffers[0], "A", net)
    connect(buffers[0], "Y", far_net)
    move_loads(far, far_net)
    note(f"  {plain(buffers[0].getName())} drives the {len(far)} loads of {plain(net.getName())} over "
         f"{FAR_LOAD:.0f} um from {plain(flop.getName())}")

# DEAD LOGIC
# Buffers that only carried write_valid to the port are left without loads.
# They stay in place with their outputs open, as a change on the metal layers
# alone would leave them, and no base cell is removed.
left_open = []
for name in list(touched):
    net = block.findNet(name)
    if net is None or net.getSigType() in ("POWER", "GROUND") or loads(net) or list(net.getBTerms()):
        continue
    source = driver(net)
    cell = source.getInst() if source is not None else None
    if cell is None or cell.getName().startswith("spare_") or cell in new_cells:
        continue
    touched.pop(name)
    odb.dbNet_destroy(net)
    left_open.append(f"{plain(cell.getName())} ({cell.getMaster().getName().split('_ASAP7')[0]})")
note(f"left with the output open: {', '.join(left_open) if left_open else 'none'}")

# Tie nets that still hold spares stay untouchable.
for net in block.getNets():
    if TIE_NET.match(net.getName()) and loads(net):
        net.setDoNotTouch(True)

# PLACEMENT
# New cells start at the middle of the cells they connect to, ignoring nets
# with many pins, and the legalizer moves them alone into free sites.
for cell in new_cells:
    if cell.getId() in spotted:
        continue
    points = []
    for iterm in cell.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() != "SIGNAL" or net.getITermCount() > 16 or net.getSigType() == "CLOCK":
            continue
        for other in net.getITerms():
            if other.getInst().getId() != cell.getId() and other.getInst().isPlaced():
                points.append(other.getInst().getLocation())
    if not points:
        points = [(x, y)]
    cell.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    cell.setPlacementStatus("PLACED")

status = {}
new_ids = {cell.getId() for cell in new_cells}
for cell in block.getInsts():
    if cell.getId() not in new_ids:
        status[cell.getId()] = cell.getPlacementStatus()
        if cell.isPlaced() and not cell.isFixed():
            cell.setPlacementStatus("LOCKED")
tcl("legalize")
for cell in block.getInsts():
    if cell.getId() in status:
        cell.setPlacementStatus(status[cell.getId()])
for cell in new_cells:
    note(f"  placed {plain(cell.getName())} at {cell.getLocation()[0] / dbu:.3f} {cell.getLocation()[1] / dbu:.3f}")

# ROUTING
for cell in new_cells:
    for iterm in cell.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            touched[iterm.getNet().getName()] = iterm.getNet()
signal_nets = sorted({net.getName(): net for net in touched.values()
                      if net.getSigType() not in ("POWER", "GROUND")}.items())
for name, net in signal_nets:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
note(f"{len(new_cells)} new cells, {len(taken)} spares taken, {len(signal_nets)} nets routed again")
note("new cells and why no spare served")
for name, (master_name, reason) in sorted(new_reasons.items()):
    note(f"  {name} ({master_name}): {reason}")
with open(os.path.join(build, "reports", "eco_spares.rpt"), "w") as stream:
    stream.write("".join(line + "\n" for line in spare_lines))
    stream.write(f"spares taken {len(spare_lines)}\n")
with open(os.path.join(build, "reports", "eco.rpt"), "w") as stream:
    stream.write("\n".join(report_lines) + "\n")
    stream.write("nets routed again\n")
    for name, _ in signal_nets:
        stream.write(f"  {plain(name)}\n")

tcl("eco_route")
