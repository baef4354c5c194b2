import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import finders  # noqa: E402
import level  # noqa: E402
import netsim  # noqa: E402

# The ECO script's finders run on a database of any stage from the stitch on,
# without its timing or edits, and list what each found.
source, target = sys.argv[1:3]
config = level.load()
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
base = finders.eco_objects(block, netsim.liberty_functions(config["lib_dir"]))

lines = []
for key in ("write_valid", "pick_valid", "reset_n", "alloc_ready", "issue_done_valid", "token_valid_buffer"):
    lines.append(f"{key} {finders.name_of(base[key])}")
for key in ("write_mask", "request_mask", "free_count", "clear_depth"):
    lines.append(f"{key} {' '.join(finders.name_of(cell) for cell in base[key])}")
for b, port in enumerate(base["ports"]):
    lines.append(f"g_bank[{b}] alloc_enable {port['alloc_enable'].getName()}, {len(port['write_loads'])} write-port loads, "
                 f"{len(port['bypass_loads'])} bypass loads")
    lines.append(f"g_bank[{b}] clear_enable {port['clear_enable'].getName()}")
    lines.append(f"g_bank[{b}] clear grant {finders.name_of(port['grant_pin'])}, {port['grant'].getName()}")
lines.append(f"free_count == 0 {base['zero'].getName()}")
lines.append(f"hold nets {' '.join(net.getName() for net in base['hold_nets'])}")
with open(target, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
