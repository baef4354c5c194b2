import re
import sys

import odb

import netsim

BUFFER = re.compile(r"^BUFx\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
WRITE_PINS = re.compile(r"^(wen_in|waddr_in|wdata_in|wmask_in)")
CLEAR_SIDE = re.compile(r"^(u_clear|u_allocator)\.")
BANKS = 4
COUNT_BITS = 7                             # free_count and clear_depth


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def name_of(item):
    if isinstance(item, odb.dbITerm):
        return f"{plain(item.getInst().getName())}/{item.getMTerm().getName()}"
    return plain(item.getName())


# COUNTS
# A finder that matches no object, or more than it must, stops the script
# with the count and the names, so that a changed netlist stops the ECO or
# the reserve instead of sending it to another object.
def one(what, found, kind):
    if len(found) != 1:
        names = ", ".join(sorted(name_of(item) for item in found))
        fail(f"{what} matches {len(found)} {kind}" + (f" ({names})" if found else ""))
    return found[0]


def some(what, found, kind):
    if not found:
        fail(f"{what} matches 0 {kind}")
    return found


def instance(block, name):
    found = block.findInst(escaped(name))
    return one(name, [found] if found is not None else [], "instances")


def bus(block, name, width):
    """The instances of a bus named with [*] for its bit, in bit order."""
    prefix, suffix = name.split("[*]")
    pattern = re.compile(re.escape(prefix) + r"\[(\d+)\]" + re.escape(suffix) + "$")
    bits = {}
    for cell in block.getInsts():
        match = pattern.match(plain(cell.getName()))
        if match:
            bits[int(match.group(1))] = cell
    if sorted(bits) != list(range(width)):
        fail(f"{name} matches {len(bits)} instances (bits {' '.join(str(bit) for bit in sorted(bits)) or 'none'}), "
             f"not bits 0 to {width - 1}")
    return [bits[bit] for bit in range(width)]


def pin_net(cell, pin):
    iterm = cell.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{plain(cell.getName())}/{pin} is not connected")
    return iterm.getNet()


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


# STAGE HOLD
# The allocation stage holds for a long head with no free token, and the zero
# test of free_count feeds nothing else. The nets up to four gates after the
# registers are searched for the zero test, and its logic is then followed
# forward to the first nets that fan out, each of which is a function of the
# hold.
def count_nets(block):
    return [pin_net(flop, "QN") for flop in bus(block, "u_allocator.free_count[*]_reg", COUNT_BITS)]


def gate_output(iterm, zero):
    cell = iterm.getInst()
    net = netsim.output_net(cell)
    if net is None or cell.getMaster().isSequential():
        fail(f"free_count == 0 ({zero.getName()}) reaches {name_of(iterm)}, which drives no gate")
    return net


def stage_hold(block, functions, counts):
    """The zero test of the free_count registers' QN nets, and the hold nets after it."""
    patterns = list(range(1 << COUNT_BITS)) * (netsim.WIDTH >> COUNT_BITS)
    forced = {}
    for k, net in enumerate(counts):
        forced[net.getId()] = sum(1 << i for i, p in enumerate(patterns) if not (p >> k) & 1)
    exhaustive = netsim.Simulation(functions, 2, forced)
    zero_expected = sum(1 << i for i, p in enumerate(patterns) if p == 0)

    zeros = {}
    seen = set()
    frontier = [iterm.getInst() for net in counts for iterm in netsim.loads(net)]
    for _ in range(4):
        following = []
        for cell in frontier:
            net = netsim.output_net(cell)
            if net is None or cell.getMaster().isSequential() or net.getId() in seen:
                continue
            seen.add(net.getId())
            if exhaustive.value(net) == zero_expected:
                zeros[net.getId()] = net
            else:
                following += [iterm.getInst() for iterm in netsim.loads(net)]
        frontier = following
    zero = one("free_count == 0", list(zeros.values()), "nets")

    hold_nets = []
    for iterm in some(f"the loads of free_count == 0 ({zero.getName()})", netsim.loads(zero), "pins"):
        net = gate_output(iterm, zero)
        while len(netsim.loads(net)) == 1 and not BUFFER.match(netsim.loads(net)[0].getInst().getMaster().getName()) \
                and not netsim.loads(net)[0].getInst().getMaster().isSequential():
            net = gate_output(netsim.loads(net)[0], zero)
        if net.getId() in {held.getId() for held in hold_nets}:
            fail(f"free_count == 0 ({zero.getName()}) reaches hold net {net.getName()} twice")
        one(f"the driver of hold net {net.getName()}", drivers(net), "pins")
        hold_nets.append(net)
    return zero, hold_nets


# WRITE PORTS
# In the base revision alloc_select is alloc_enable itself, the write valid of
# the bank's write port, and the bank computes clear_select from it.
def through_buffers_back(net):
    """The logic net behind a chain of buffers."""
    while True:
        source = netsim.driver(net)
        if source is None or not BUFFER.match(source.getInst().getMaster().getName()):
            return net
        net = pin_net(source.getInst(), "A")


def bank_net(block, simulation, bank, expected, what):
    """The net, behind buffers, on the bank's inputs whose value is expected."""
    found = {}
    for cell in block.getInsts():
        if not plain(cell.getName()).startswith(bank):
            continue
        for iterm in cell.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                net = through_buffers_back(iterm.getNet())
                if simulation.value(net) == expected:
                    found[net.getId()] = net
    return one(f"{bank[:-1]}: {what}", list(found.values()), "nets")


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
        net = netsim.output_net(cell)
        if net is not None:
            if list(net.getBTerms()):
                ends.add(f"port {net.getName()}")
            stack += netsim.loads(net)
    return ends


def split_loads(net, bank):
    """Write-port loads and bypass loads of alloc_enable. A buffer whose loads
    all go one way moves as a whole, else its loads move one by one."""
    write, bypass = [], []
    for iterm in netsim.loads(net):
        cell = iterm.getInst()
        if BUFFER.match(cell.getMaster().getName()):
            below_write, below_bypass = split_loads(netsim.output_net(cell), bank)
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


def clear_grant(functions, write_loads, bank, clear_enable):
    """The input of the clear grant that takes ~alloc_select through an
    inverter, with the grant's net, checked to be clear_enable once that
    input is high."""
    found = []
    for iterm in write_loads:
        inverter = iterm.getInst()
        if not INVERTER.match(inverter.getMaster().getName()) or "clear grant" not in cone_ends(iterm, bank):
            continue
        select_n = netsim.output_net(inverter)
        for grant_pin in netsim.loads(select_n):
            if cone_ends(grant_pin, bank) != {"clear grant"}:
                continue
            grant = netsim.output_net(grant_pin.getInst())
            if netsim.Simulation(functions, 4, {select_n.getId(): netsim.MASK}).value(grant) \
                    != netsim.Simulation(functions, 4).value(clear_enable):
                fail(f"{grant.getName()} is not clear_enable with {select_n.getName()} high")
            found.append(grant_pin)
    grant_pin = one(f"{bank[:-1]}: the clear grant's ~alloc_select input", found, "pins")
    return grant_pin, netsim.output_net(grant_pin.getInst())


def write_ports(block, functions, write_valid_reg, write_mask_regs):
    """For each bank, alloc_enable with its write-port and bypass loads,
    clear_enable, and the clear grant's input with its net."""
    macros = bus(block, "g_bank[*].u_bank.u_ram.u_macro", BANKS)
    request_valid_reg = instance(block, "u_clear.request_valid_reg")
    request_mask_regs = bus(block, "u_clear.request_mask[*]_reg", BANKS)
    check = netsim.Simulation(functions, 1)
    ports = []
    for b, macro in enumerate(macros):
        bank = f"g_bank[{b}].u_bank."
        expected = check.register(write_valid_reg) & check.register(write_mask_regs[b])
        alloc_enable = bank_net(block, check, bank, expected, f"write_valid & write_mask[{b}]")
        if through_buffers_back(pin_net(macro, "wdata_in[7]")).getId() != alloc_enable.getId():
            fail(f"{alloc_enable.getName()} is write_valid & write_mask[{b}], but not behind "
                 f"{bank}u_ram.u_macro/wdata_in[7]")
        write_loads, bypass_loads = split_loads(alloc_enable, bank)
        some(f"{bank[:-1]}: the write-port loads of {alloc_enable.getName()}", write_loads, "pins")
        some(f"{bank[:-1]}: the bypass loads of {alloc_enable.getName()}", bypass_loads, "pins")

        # clear_enable is taken where the bank already reads it. Built afresh
        # from request_valid_reg, the four banks' loads on that register's
        # output broke the slew limit and cost 418 ps of setup (run eco-slice-1).
        expected = check.register(request_valid_reg) & check.register(request_mask_regs[b])
        clear_enable = bank_net(block, check, bank, expected, f"request_valid & request_mask[{b}]")
        grant_pin, grant = clear_grant(functions, write_loads, bank, clear_enable)
        ports.append({"alloc_enable": alloc_enable, "write_loads": write_loads, "bypass_loads": bypass_loads,
                      "clear_enable": clear_enable, "grant_pin": grant_pin, "grant": grant})
    return ports


# ECO OBJECTS
# Everything of the base that the slice's metal-only ECO reads or edits.
def port_buffer(block, name):
    port = block.findBTerm(name)
    one(f"port {name}", [port] if port is not None else [], "ports")
    if port.getNet() is None:
        fail(f"port {name} is not connected")
    source = one(f"the driver of port {name}", drivers(port.getNet()), "pins").getInst()
    if not BUFFER.match(source.getMaster().getName()):
        fail(f"port {name} is driven by {plain(source.getName())} ({source.getMaster().getName()}), not a buffer")
    return source


def eco_objects(block, functions):
    base = {"write_valid": instance(block, "u_allocator.write_valid_reg"),
            "write_mask": bus(block, "u_allocator.write_mask[*]_reg", BANKS),
            "pick_valid": instance(block, "u_clear.pick_valid_reg"),
            "request_mask": bus(block, "u_clear.request_mask[*]_reg", BANKS),
            "free_count": bus(block, "u_allocator.free_count[*]_reg", COUNT_BITS),
            "clear_depth": bus(block, "u_allocator.clear_depth[*]_reg", COUNT_BITS),
            "reset_n": instance(block, "reset_n_reg"),
            "alloc_ready": instance(block, "u_allocator.alloc_ready_reg"),
            "issue_done_valid": instance(block, "u_allocator.issue_done_valid_reg"),
            "token_valid_buffer": port_buffer(block, "alloc_token_valid")}
    base["ports"] = write_ports(block, functions, base["write_valid"], base["write_mask"])
    base["zero"], base["hold_nets"] = stage_hold(block, functions, count_nets(block))
    return base


def hold_polarity(functions, zero, net):
    """Whether a hold net rises or falls with the stage hold."""
    low = netsim.Simulation(functions, 3, {zero.getId(): 0}).value(net)
    high = netsim.Simulation(functions, 3, {zero.getId(): netsim.MASK}).value(net)
    falls = high & ~low == 0
    rises = low & ~high == 0
    if falls == rises:
        fail(f"hold net {net.getName()} is not monotone in the stage hold")
    return "rises" if rises else "falls"
