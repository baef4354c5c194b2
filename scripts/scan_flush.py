import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import level  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFHx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w+_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
MARGIN = 256                               # cycles beyond the longest chain
WINDOW = 64                                # fewest cycles an alignment must hold for

results = []


def check(name, passed, detail):
    results.append(passed)
    line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
    print(line, flush=True)
    return line


def run(command, log, timeout, env=None):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=ROOT, env=env)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except FileNotFoundError:
            return f"{command[0]} not found"
    return None if done.returncode == 0 else f"exit {done.returncode}, see {log}"


# NETLISTS
# OpenROAD writes the netlist without the cells that have only supply pins
# (taps, fillers, decaps), since they have no model.
WRITE_NETLIST = r"""
read_db $::env(SCAN_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
"""


def write_netlist(database, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(WRITE_NETLIST)
    env = dict(os.environ, SCAN_DB=os.path.abspath(database), SCAN_NETLIST=os.path.abspath(netlist))
    return run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
               netlist + ".log", 600, env)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.insts = []
        self.assigns = []

    def bits(self, name, select=None):
        if select is not None:
            return [f"{name}[{select}]"]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return {bit: direction for name, direction in self.ports.items() for bit in self.bits(name)}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base) if not re.search(r"[xXzZ]", value) else 0
    return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]


def parse_netlist(path):
    """Modules of a flat structural netlist as OpenROAD writes it."""
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read()))
    position = 0
    modules = {}

    def peek():
        return stream_tokens[position] if position < len(stream_tokens) else ("end", "")

    def take(value=None):
        nonlocal position
        token = stream_tokens[position]
        if value is not None and token[1] != value:
            raise SyntaxError(f"{path}: expected {value}, found {token[1]}")
        position += 1
        return token

    def expression(module):
        if peek()[1] == "{":
            take("{")
            bits = []
            while peek()[1] != "}":
                bits += expression(module)
                if peek()[1] == ",":
                    take(",")
            take("}")
            return bits
        kind, value = peek()
        if kind == "const":
            take()
            return constant_bits(value)
        if kind != "id":
            return []
        take()
        if peek()[1] == "[":
            take("[")
            first = int(take()[1])
            if peek()[1] == ":":
                take(":")
                last = int(take()[1])
                take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{i}]" for i in range(first, last + step, step)]
            take("]")
            return module.bits(value, first)
        return module.bits(value)

    module = None
    while position < len(stream_tokens):
        kind, word = take()
        if word == "module":
            module = Module(take()[1])
            while take()[1] != ";":
                pass
        elif word == "endmodule":
            modules[module.name] = module
            module = None
        elif word in ("input", "output", "inout", "wire"):
            span = None
            if peek()[1] == "[":
                take("[")
                msb = int(take()[1])
                take(":")
                lsb = int(take()[1])
                take("]")
                span = (msb, lsb)
            while True:
                name = take()[1]
                if span:
                    module.ranges[name] = span
                if word != "wire":
                    module.ports[name] = word
                if take()[1] == ";":
                    break
        elif word == "assign":
            left = expression(module)
            take("=")
            right = expression(module)
            take(";")
            module.assigns += list(zip(left, right))
        elif kind == "id":
            inst = Instance(word, take()[1])
            take("(")
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                inst.pins[pin] = expression(module)
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            module.insts.append(inst)
    return modules


def bind_pins(module, modules):
    """Give every instance pin bit its net, bus pins of sub-blocks by their declared range."""
    for inst in module.insts:
        child = modules.get(inst.master)
        pins = {}
        for pin, bits in inst.pins.items():
            if child is not None:
                names = child.bits(pin)
            elif len(bits) > 1:
                names = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
            else:
                names = [pin]
            if len(names) != len(bits) and bits:
                raise SyntaxError(f"{inst.name}.{pin}: {len(bits)} bits for {len(names)}")
            pins.update(zip(names, bits))
        inst.pins = pins


# CHAIN TRACE
class Trace:
    def __init__(self, module, blocks, config):
        self.module = module
        self.blocks = blocks
        self.scan_in = config["scan_in_pattern"]
        self.scan_out = config["scan_out_pattern"]
        self.scan_enable = config["scan_enable"]
        self.sync_first = re.compile(config["sync_first_stage_pattern"])
        self.scan_out_port = re.compile(re.escape(self.scan_out).replace("%d", r"\d+"))
        self.loads = {}
        self.drivers = {}
        self.forward = {}
        self.backward = {}
        for inst in module.insts:
            for pin, net in inst.pins.items():
                self.loads.setdefault(net, []).append((inst, pin))
                if pin in ("Y", "QN") or pin.startswith("scan_out["):
                    self.drivers[net] = (inst, pin)
        for left, right in module.assigns:
            self.forward.setdefault(right, []).append(left)
            self.backward[left] = right
        self.outputs = {bit for bit, direction in module.port_bits().items() if direction == "output"}

    def successors(self, net):
        """Scan inputs that a net reaches through buffers and inverters, with the inversions on the way."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and self.scan_out_port.fullmatch(net):
                found.append(("port", net, inversions))
            stack += [(alias, inversions) for alias in self.forward.get(net, [])]
            for inst, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(inst.master) and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif BUFFER.match(inst.master) and pin == "A" and "Y" in inst.pins:
                    stack.append((inst.pins["Y"], inversions))
                elif INVERTER.match(inst.master) and pin == "A" and "Y" in inst.pins:
                    stack.append((inst.pins["Y"], inversions + 1))
                elif inst.master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", inst, inversions, int(pin[8:-1])))
        return found

    def chain(self, k):
        """Flops from scan_in[k] to scan_out[k]: own flops, length, inversions, last flop, error."""
        chain = {"own": [], "length": 0, "inversions": 0, "last": None, "error": None}
        visited = set()
        net = self.scan_in % k
        if net not in self.module.port_bits():
            chain["error"] = f"no port {net}"
            return chain
        where = net
        while True:
            found = self.successors(net)
            if len(found) != 1:
                names = [item[1] if item[0] == "port" else item[1].name for item in found]
                chain["error"] = (f"{'dead end' if not found else 'fork'} after {where}"
                                  + (f" to {', '.join(names[:4])}" if found else ""))
                return chain
            item = found[0]
            chain["inversions"] += item[2]
            if item[0] == "port":
                if item[1] != self.scan_out % k:
                    chain["error"] = f"ends on {item[1]}"
                return chain
            inst = item[1]
            if inst.name in visited:
                chain["error"] = f"loop at {inst.name}"
                return chain
            visited.add(inst.name)
            if item[0] == "flop":
                chain["own"].append(inst.name)
                chain["length"] += 1
                chain["inversions"] += 1
                chain["last"] = inst.name
                net = inst.pins.get("QN")
            else:
                block = self.blocks[inst.master][item[3]]
                if block["error"]:
                    chain["error"] = f"{inst.name} chain {item[3]}: {block['error']}"
                    return chain
                chain["length"] += block["length"]
                chain["inversions"] += block["inversions"]
                chain["last"] = f"{inst.name}.{block['last']}"
                net = inst.pins.get(f"scan_out[{item[3]}]")
            where = inst.name
            if net is None:
                chain["error"] = f"dead end at {where}, output unconnected"
                return chain

    def enable_source(self, net):
        """Follow a net back through buffers and inverters to the scan enable port."""
        inversions = 0
        for _ in range(64):
            if net == self.scan_enable:
                return inversions % 2 == 0
            if net in self.backward:
                net = self.backward[net]
                continue
            inst, pin = self.drivers.get(net, (None, None))
            if inst is None or not (BUFFER.match(inst.master) or INVERTER.match(inst.master)):
                return False
            inversions += bool(INVERTER.match(inst.master))
            net = inst.pins.get("A")
        return False


def stitch_report(path):
    counts = {}
    if os.path.exists(path):
        with open(path) as stream:
            for line in stream:
                match = re.match(r"chain (\d+) (\d+) flops", line)
                if match:
                    counts[int(match.group(1))] = int(match.group(2))
    return counts


def trace_level(name, module, blocks, config, chains, report_path, lines):
    trace = Trace(module, blocks, config)
    results_by_chain = {k: trace.chain(k) for k in chains}
    expected = stitch_report(report_path)
    for k, chain in results_by_chain.items():
        detail = (f"{chain['length']} flops ({len(chain['own'])} own), "
                  f"{chain['inversions']} inversions, last {chain['last']}")
        lines.append(check(f"{name} chain {k} trace", not chain["error"], chain["error"] or detail))
        if chain["error"]:
            continue
        lines.append(check(f"{name} chain {k} end", not trace.sync_first.search(chain["last"]),
                           f"last flop {chain['last']}"))
        if k in expected:
            lines.append(check(f"{name} chain {k} against the stitch report", expected[k] == len(chain["own"]),
                               f"{len(chain['own'])} own flops traced, {expected[k]} in {report_path}"))

    flops = [inst.name for inst in module.insts if SCAN_FLOP.match(inst.master)]
    seen = {}
    for k, chain in results_by_chain.items():
        for flop in chain["own"]:
            seen[flop] = seen.get(flop, 0) + 1
    missing = [flop for flop in flops if flop not in seen]
    twice = [flop for flop, count in seen.items() if count > 1]
    broken = any(chain["error"] for chain in results_by_chain.values())
    detail = f"{len(flops)} scan flops, {len(missing)} on no chain, {len(twice)} on two"
    if missing and broken:
        detail += " (a broken chain hides its tail)"
    lines.append(check(f"{name} chain membership", not missing and not twice,
                       detail + (f", such as {(missing + twice)[0]}" if missing or twice else "")))

    plain = [inst.name for inst in module.insts
             if SEQUENTIAL.match(inst.master) and not SCAN_FLOP.match(inst.master)]
    lines.append(f"note {name}: {len(plain)} flops without scan" + (f": {' '.join(plain[:8])}" if plain else ""))
    print(lines[-1])

    enabled = [inst for inst in module.insts
               if SCAN_FLOP.match(inst.master) or CLOCK_GATE.match(inst.master) or inst.master in blocks]
    stray = [inst.name for inst in enabled
             if not trace.enable_source(inst.pins.get("scan_en" if inst.master in blocks else "SE"))]
    lines.append(check(f"{name} scan enable", not stray,
                       f"{len(enabled)} scan flops, clock gates and blocks, {len(stray)} not on "
                       f"{config['scan_enable']}" + (f", such as {stray[0]}" if stray else "")))
    return results_by_chain


# CELL MODELS
# Yosys builds the cells from their Liberty functions, flops with nonblocking
# assignments, so a zero-delay clock tree cannot race the data. It leaves out
# the clock gates, whose latch is written here.
CLOCK_GATE_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_q;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_q = ENA | SE;
  assign GCLK = CLK & enable_q;
endmodule
"""


def cell_models(masters, work, lib_dir):
    models = os.path.join(work, "cells.v")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                return None, f"no {group} {vt} Liberty in {lib_dir}"
            libraries.append(found[0])
    every = os.path.join(work, "liberty_cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    error = run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {every}"], every + ".log", 600,
                dict(os.environ, TMPDIR="/tmp"))
    if error:
        return None, f"yosys: {error}"
    with open(every) as stream:
        text = stream.read()
    bodies = {match.group(1): match.group(0)
              for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", text, re.M | re.S)}
    wanted = []
    unknown = []
    for master in sorted(masters):
        if CLOCK_GATE.match(master):
            wanted.append(CLOCK_GATE_MODEL.format(name=master))
        elif master in bodies:
            wanted.append(bodies[master])
        else:
            unknown.append(master)
    if unknown:
        return None, f"no model for {' '.join(unknown)}"
    with open(models, "w") as stream:
        stream.write("// Generated by scripts/scan_flush.py from the ASAP7 TT Liberty files.\n")
        stream.write("\n".join(wanted))
    return models, None


# BENCH
def design_ports(level_name):
    path = "design.json" if level_name == "gyrfalcon_sb" else f"designs/{level_name}.json"
    with open(os.path.join(ROOT, path)) as stream:
        design = json.load(stream)
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {item["port"]: item["active"] for item in [design["reset"]] + design.get("more_resets", [])}
    return clocks, resets


def write_wrapper(path, module, chains, config, level_name):
    clocks, resets = design_ports(level_name)
    held = {config["scan_enable"]: "1'b1", "scan_mode": "1'b1"}
    held.update({port: ("1'b1" if active == "low" else "1'b0") for port, active in resets.items()})
    scan_in = config["scan_in_pattern"].split("[")[0]
    scan_out = config["scan_out_pattern"].split("[")[0]
    connections = []
    for port, direction in sorted(module.ports.items()):
        if port in clocks:
            value = "clk"
        elif port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif direction == "input":
            value = held.get(port, "'0")
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    with open(path, "w") as stream:
        stream.write("// Generated by scripts/scan_flush.py: the level in shift mode.\n")
        stream.write("module scan_flush_dut (\n  input clk,\n")
        stream.write(f"  input [{chains - 1}:0] scan_in,\n  output [{chains - 1}:0] scan_out\n);\n\n")
        stream.write(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def write_pattern(path, chains, cycles, seed):
    """A random bit stream for each chain, so each delay and polarity gives a distinct output."""
    generator = random.Random(seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    with open(path, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(streams[k][cycle]) for k in reversed(range(chains))) + "\n")
    return ["".join(map(str, bits)) for bits in streams]


def simulate(simulator, sources, blocks, work, chains, cycles, timeout):
    bench = os.path.join(ROOT, "tb/scan_flush_tb.sv")
    pattern = os.path.join(work, "pattern.mem")
    trace = os.path.join(work, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    started = time.time()
    if simulator == "icarus":
        image = os.path.join(work, "flush.vvp")
        error = run(["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb",
                     "-P", f"scan_flush_tb.CHAINS={chains}", "-P", f"scan_flush_tb.CYCLES={cycles}",
                     bench] + sources, os.path.join(work, "compile.log"), timeout)
        compiled = time.time()
        if not error:
            error = run(["vvp", "-n", image, f"+pattern={pattern}", f"+trace={trace}"],
                        os.path.join(work, "run.log"), timeout)
    else:
        # A hardened block is verilated once, as a hierarchical block that its
        # copies share: flat, the top took 430 s. The C++ is built without
        # optimization, which takes a third of the time.
        objects = os.path.join(work, "obj_dir")
        shutil.rmtree(objects, ignore_errors=True)
        configuration = os.path.join(work, "blocks.vlt")
        with open(configuration, "w") as stream:
            stream.write("`verilator_config\n")
            stream.write("".join(f'hier_block -module "{block}"\n' for block in blocks))
        hierarchy = ["--hierarchical"] if blocks else []
        error = run(["verilator", "--binary", "-j", "3", "--timing", "--top-module", "scan_flush_tb"] + hierarchy + [
                     "--Mdir", objects, "-o", "flush", "--x-assign", "unique", "--x-initial", "unique",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
                     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                     f"-GCHAINS={chains}", f"-GCYCLES={cycles}", configuration, bench] + sources,
                    os.path.join(work, "compile.log"), timeout)
        compiled = time.time()
        if not error:
            error = run([os.path.join(objects, "flush"), f"+pattern={pattern}", f"+trace={trace}",
                         "+verilator+rand+reset+2", "+verilator+seed+7"],
                        os.path.join(work, "run.log"), timeout)
    finished = time.time()
    if error:
        return None, error, (compiled - started, finished - compiled)
    with open(trace) as stream:
        samples = [line.strip() for line in stream if line.strip()]
    if len(samples) != cycles:
        return None, f"{len(samples)} samples for {cycles} cycles", (compiled - started, finished - compiled)
    return ([("".join(sample[chains - 1 - k] for sample in samples)) for k in range(chains)], None,
            (compiled - started, finished - compiled))


def align(sent, seen):
    """Every delay and polarity at which the output repeats the input for the rest of the run."""
    inverted = sent.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(len(sent) - WINDOW + 1):
        tail = seen[delay:]
        if tail == sent[:len(tail)]:
            found.append((delay, 0))
        if tail == inverted[:len(tail)]:
            found.append((delay, 1))
    return found


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed or final database.")
    parser.add_argument("--level", required=True, choices=["sb_slice", "gyrfalcon_sb"])
    parser.add_argument("--db", help="database of the level, default build/LEVEL/final.odb")
    parser.add_argument("--slice-db",
                        help="slice database for the top, default the file of the same name in build/sb_slice")
    parser.add_argument("--work", default="build/scan_work")
    parser.add_argument("--report", help="default build/LEVEL/reports/scan_flush.rpt")
    parser.add_argument("--stitch-report", help="the flow's chain counts, default build/LEVEL/reports/scan_stitch.rpt")
    parser.add_argument("--slice-stitch-report",
                        help="the slice's chain counts for the top, default build/sb_slice/reports/scan_stitch.rpt")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.chdir(ROOT)
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    started = time.time()
    lines = []

    database = args.db or f"build/{args.level}/final.odb"
    report = args.report or f"build/{args.level}/reports/scan_flush.rpt"
    work = os.path.join(args.work, args.level)
    os.makedirs(work, exist_ok=True)
    os.makedirs(os.path.dirname(report), exist_ok=True)

    def finish():
        passed = bool(results) and all(results)
        lines.append(f"{'PASS' if passed else 'FAIL'} scan flush of {database}, {time.time() - started:.0f} s")
        print(lines[-1])
        with open(report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        sys.exit(0 if passed else 1)

    # NETLISTS
    levels = [(args.level, database)]
    if args.level == "gyrfalcon_sb":
        slice_db = args.slice_db or os.path.join("build/sb_slice", os.path.basename(database))
        levels.insert(0, ("sb_slice", slice_db))
    stitch_reports = {name: f"build/{name}/reports/scan_stitch.rpt" for name, _ in levels}
    if args.stitch_report:
        stitch_reports[args.level] = args.stitch_report
    if args.slice_stitch_report and args.level == "gyrfalcon_sb":
        stitch_reports["sb_slice"] = args.slice_stitch_report
    for name, path in stitch_reports.items():
        if not os.path.exists(path):
            lines.append(check(f"{name} stitch report", False, f"{path} does not exist"))
            finish()
    modules = {}
    netlists = []
    for name, path in levels:
        if not os.path.exists(path):
            lines.append(check(f"{name} database", False, f"{path} does not exist"))
            finish()
        netlist = os.path.join(work, f"{name}.v")
        error = write_netlist(path, netlist, work)
        lines.append(check(f"{name} netlist", not error, error or f"{netlist} from {path}"))
        if error:
            finish()
        netlists.append(netlist)
        modules.update(parse_netlist(netlist))
    for module in modules.values():
        bind_pins(module, modules)

    # TRACE
    blocks = {}
    for name, _ in levels:
        config = level.load(name)
        if name == "gyrfalcon_sb":
            chains = sorted({int(k) for k, _ in config.pairs("scan_chain_clocks")} | set(range(4)))
        else:
            chains = list(range(int(config["scan_chains"])))
        blocks[name] = trace_level(name, modules[name], blocks, config, chains, stitch_reports[name], lines)
    config = level.load(args.level)
    traced = blocks[args.level]
    count = len(traced)

    # SIMULATION
    masters = {inst.master for module in modules.values() for inst in module.insts} - set(modules)
    masters.discard("fakeregfile_64x64")
    models, error = cell_models(masters, work, config["lib_dir"])
    lines.append(check("cell models", not error, error or f"{len(masters)} cells in {models}"))
    if error:
        finish()
    known = [chain["length"] for chain in traced.values() if not chain["error"]]
    known += list(stitch_report(stitch_reports[args.level]).values())
    if not known:
        lines.append(check("flush length", False, "no chain length known to size the run"))
        finish()
    cycles = max(known) + MARGIN
    wrapper = os.path.join(work, "scan_flush_dut.v")
    write_wrapper(wrapper, modules[args.level], count, config, args.level)
    sent = write_pattern(os.path.join(work, "pattern.mem"), count, cycles, args.seed)
    sources = netlists + [models, wrapper, os.path.join(ROOT, "rtl/sim/fakeregfile_64x64.sv")]
    seen, error, (compile_time, run_time) = simulate(args.simulator, sources, [name for name, _ in levels[:-1]],
                                                     work, count, cycles, args.timeout)
    lines.append(check(f"{args.simulator} run", not error,
                       error or f"{cycles} cycles, compiled in {compile_time:.0f} s, ran in {run_time:.0f} s"))
    if error:
        finish()

    # FLUSH
    for k, chain in traced.items():
        matches = align(sent[k], seen[k])
        unknown = sum(1 for bit in seen[k][-WINDOW:] if bit not in "01")
        if len(matches) != 1:
            detail = (f"{'no' if not matches else len(matches)} alignments of output to input, "
                      f"{unknown} of the last {WINDOW} samples unknown")
            lines.append(check(f"flush chain {k}", False, detail))
            continue
        delay, polarity = matches[0]
        detail = f"{delay} cycles, {'inverting' if polarity else 'not inverting'}"
        passed = not chain["error"] and delay == chain["length"] and polarity == chain["inversions"] % 2
        if chain["error"]:
            detail += ", trace broken"
        else:
            detail += f", traced {chain['length']} flops and {chain['inversions']} inversions"
        lines.append(check(f"flush chain {k}", passed, detail))
    finish()


main()
