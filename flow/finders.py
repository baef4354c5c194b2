import re
import sys

import odb

import netsim

BUFFER = re.compile(r"^BUFx\w+_ASAP7_75t_(R|L|SL)$")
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


def hold_polarity(functions, zero, net):
    """Whether a hold net rises or falls with the stage hold."""
    low = netsim.Simulation(functions, 3, {zero.getId(): 0}).value(net)
    high = netsim.Simulation(functions, 3, {zero.getId(): netsim.MASK}).value(net)
    falls = high & ~low == 0
    rises = low & ~high == 0
    if falls == rises:
        fail(f"hold net {net.getName()} is not monotone in the stage hold")
    return "rises" if rises else "falls"
