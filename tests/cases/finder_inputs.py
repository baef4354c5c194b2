import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import finders  # noqa: E402
import level  # noqa: E402
import netsim  # noqa: E402

# A slice in which free_count == 0 or bank 0's write select (write_valid &
# write_mask[0]) has a twin, made as a retimed netlist would: a copy of the
# driver takes one of the loads. Or a slice in which the gate that drives the
# net is gone. The net is found on the good slice by the finders themselves.
# The last case gives bank 0 a second write gate, whose enable the setup
# reserve's write_port_0 pattern then matches as well.
CASES = ("stage_hold_twice", "stage_hold_gone", "write_select_twice", "write_select_gone", "write_gate_twice")
case, source, target = sys.argv[1:4]
if case not in CASES:
    sys.exit(f"FAIL: no case {case}, only {', '.join(CASES)}")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
base = finders.eco_objects(block, netsim.liberty_functions(level.load()["lib_dir"]))


def twin(original, name):
    """A copy of the cell in its place, on its inputs and supplies, with its outputs open."""
    copy = odb.dbInst_create(block, original.getMaster(), name)
    copy.setLocation(*original.getLocation())
    copy.setPlacementStatus("PLACED")
    for iterm in original.getITerms():
        if iterm.getNet() is not None and not iterm.isOutputSignal():
            copy.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())
    return copy


if case == "write_gate_twice":
    gates = [cell for cell in block.getInsts()
             if finders.plain(cell.getName()).startswith("g_bank[0].u_bank.u_ram.u_write_gate.")]
    original = finders.one("bank 0's write gate", gates, "instances")
    copy = twin(original, original.getName() + "_twin")
    print(f"{case}: {finders.name_of(copy)} ({original.getMaster().getName()}) beside {finders.name_of(original)}")
else:
    net = base["zero"] if case.startswith("stage_hold") else base["ports"][0]["alloc_enable"]
    source_pin = finders.one(f"the driver of {net.getName()}", finders.drivers(net), "pins")
    original = source_pin.getInst()
    if case.endswith("_gone"):
        print(f"{case}: {finders.name_of(original)} ({original.getMaster().getName()}), "
              f"the driver of {net.getName()}, removed")
        odb.dbInst_destroy(original)
    else:
        twin_net = odb.dbNet_create(block, "finder_case_twin_net")
        twin(original, "finder_case_twin").findITerm(source_pin.getMTerm().getName()).connect(twin_net)
        # The copy of the write select takes a gate of the write port, neither
        # the clear grant's inverter nor the buffer towards wdata_in[7], which
        # other checks of the finder would miss as well.
        moved = netsim.loads(net)[0] if case.startswith("stage_hold") else next(
            iterm for iterm in base["ports"][0]["write_loads"]
            if not re.match(r"^(INV|BUF)", iterm.getInst().getMaster().getName()))
        moved.disconnect()
        moved.connect(twin_net)
        print(f"{case}: {finders.name_of(original)} ({original.getMaster().getName()}) copied, "
              f"the copy drives {finders.name_of(moved)} in place of {net.getName()}")
odb.write_db(db, target)
