"""Move load pins of an extracted net to a cell that now stands in their place.

    python3 flow/spef_move_pin.py IN.spef OUT.spef NET OLD_INST OLD_PIN NEW_INST NEW_PIN [...]

Arguments after IN and OUT come in fives: the net, the instance and input
pin that the net no longer reaches, and the new instance and input pin that
now take its place on the same net. Every node that named OLD_INST:OLD_PIN
names NEW_INST:NEW_PIN instead, and NEW_INST joins the name map. The wire, its resistance and its capacitance stay as extracted.
The clock balance uses this when it puts a delay buffer in front of a clock
tap: the buffer stands where the tap's input was, so the extracted trunk wire
still describes the net until route repair routes it again.

The script fails if the file has no name map, if a net or instance is not
found, or if a net's section does not name the old pin.
"""

import sys


def unescape(name):
    return name.replace("\\", "")


def fail(message):
    print(f"spef_move_pin: {message}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) < 8 or (len(argv) - 3) % 5 != 0:
        fail("usage: IN.spef OUT.spef NET OLD_INST OLD_PIN NEW_INST NEW_PIN [...]")
    source, target = argv[1], argv[2]
    moves = [argv[i:i + 5] for i in range(3, len(argv), 5)]
    with open(source) as stream:
        lines = stream.readlines()

    # Name map: index -> name, and the line after the last entry.
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("*NAME_MAP"))
    except StopIteration:
        fail(f"{source} has no *NAME_MAP")
    by_name = {}
    last = start
    top_index = 0
    for i in range(start + 1, len(lines)):
        text = lines[i].strip()
        if not text:
            continue
        if not text.startswith("*") or not text[1:2].isdigit():
            break
        index, _, name = text.partition(" ")
        by_name[unescape(name.strip())] = index
        top_index = max(top_index, int(index[1:]))
        last = i

    added = []
    wanted = {}
    for net, old, old_pin, new, new_pin in moves:
        for name in (net, old):
            if unescape(name) not in by_name:
                fail(f"{name} is not in the name map of {source}")
        if unescape(new) in by_name:
            fail(f"{new} is already in the name map of {source}")
        top_index += 1
        new_index = f"*{top_index}"
        by_name[unescape(new)] = new_index
        added.append(f"{new_index} {new}\n")
        net_index = by_name[unescape(net)]
        wanted.setdefault(net_index, []).append(
            (f"{by_name[unescape(old)]}:{old_pin}", f"{new_index}:{new_pin}"))

    # Rename the old pin's node in every net's section: in its own net, and
    # where another net's coupling capacitance names it.
    renames = {old_node: new_node for pairs in wanted.values() for old_node, new_node in pairs}
    done = {key: 0 for key in wanted}
    current = None
    for i, line in enumerate(lines):
        if line.startswith("*D_NET "):
            current = line.split()[1]
        elif line.startswith("*END"):
            current = None
        elif current is not None:
            fields = line.split()
            changed = False
            for k, field in enumerate(fields):
                if field in renames:
                    fields[k] = renames[field]
                    changed = True
            if changed:
                if current in done:
                    done[current] += 1
                lines[i] = " ".join(fields) + "\n"
    for key, count in done.items():
        if count == 0:
            fail(f"the section of net {key} names none of {[pair[0] for pair in wanted[key]]}")

    lines[last + 1:last + 1] = added
    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"spef_move_pin: {len(moves)} pins moved, {sum(done.values())} lines changed, {target}")


if __name__ == "__main__":
    main(sys.argv)
