import argparse
import os
import re
import subprocess
import sys
import time

SECTIONS = ["INPUTS", "LIBRARIES", "LINK", "SLICES", "PORT MISMATCHES", "PARASITICS", "ANNOTATION",
            "CONSTRAINTS", "CLOCKS", "TIMING UPDATE", "SUMMARY", "REGISTERS"]
ENDPOINT_SECTIONS = ["WORST ENDPOINTS, SETUP", "WORST ENDPOINTS, HOLD"]
PATH_SECTIONS = [f"{direction}, {check}" for check in ("SETUP", "HOLD")
                 for direction in ("TOP TO SLICE", "SLICE TO TOP", "SLICE TO SLICE")]
ENDPOINT = re.compile(r"^  \S+ \(\S+\)\s+-?\d+\.\d\s+-?\d+\.\d\s+-?\d+\.\d \((MET|VIOLATED)\)$")
ENDPOINT_HEADER = re.compile(r"^  (\S+/\S+ group .+|\s+Required Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
HEADING = re.compile(r"^[A-Z][A-Z ,]+$")
SUMMARY = re.compile(r"^  (setup|hold)\s+wns\s+(-?\d+\.\d) ps\s+tns\s+(-?\d+\.\d) ps$")
SLACK = re.compile(r"^\s+(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)$")

# Messages that a report section may hold, beyond the tool's own report lines.
PORT_MISSING_IN_SDC = re.compile(r"^  Warning 366: \S+ line \d+, port '[^']+' not found\.$")
PORT_MISSING_IN_SLICE = re.compile(r"^  Warning 201: \S+ line \d+, instance \S+\s+port \S+ not found\.$")
SPEF_OPEN_PORT = re.compile(r"^  Warning 1655: \S+ line \d+, \S+ not connected to net (\S+)\.$")
NO_COMMON_PERIOD = re.compile(r"^  Warning 1010: No common period was found between clocks \S+ and \S+\.$")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--slice-netlist", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--slice-spef", default="")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--development", action="store_true")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reports", default="build/gyrfalcon_sb/reports")
    parser.add_argument("--logs", default="build/gyrfalcon_sb/logs")
    return parser.parse_args()


def input_problems(args):
    problems = []
    for name, path, needed in (("top netlist", args.top_netlist, True),
                               ("slice netlist", args.slice_netlist, True),
                               ("top SPEF", args.top_spef, not args.development),
                               ("slice SPEF", args.slice_spef, not args.development)):
        if not path:
            if needed:
                problems.append(f"no {name} given")
        elif not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{name} {path} is missing or empty")
    if bool(args.top_spef) != bool(args.slice_spef):
        problems.append("give both SPEFs or neither")
    if not args.development and args.clocks != "propagated":
        problems.append("ideal clocks are for development runs only")
    return problems


def start(args, corner, mode):
    report = os.path.join(args.reports, f"flat_{corner}_{mode}.rpt")
    log = os.path.join(args.logs, f"flat_{corner}_{mode}.log")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_CLOCKS=args.clocks,
               FLAT_PATHS=str(args.paths), FLAT_DEVELOPMENT="1" if args.development else "0",
               FLAT_TOP_NETLIST=args.top_netlist, FLAT_SLICE_NETLIST=args.slice_netlist,
               FLAT_TOP_SPEF=args.top_spef, FLAT_SLICE_SPEF=args.slice_spef, FLAT_REPORT=report)
    stream = open(log, "w")
    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                "scripts/flat_timing.tcl"],
                               stdout=stream, stderr=subprocess.STDOUT, env=env)
    return {"corner": corner, "mode": mode, "report": report, "log": log, "stream": stream,
            "process": process, "began": time.time()}


def finish(run, status, usage):
    run["stream"].close()
    run["seconds"] = time.time() - run["began"]
    run["memory"] = usage.ru_maxrss / 1024 / 1024
    run["status"] = status


def run_all(args, sessions):
    waiting = list(sessions)
    running = {}
    done = []
    while waiting or running:
        while waiting and len(running) < args.jobs:
            run = start(args, *waiting.pop(0))
            running[run["process"].pid] = run
        pid, status, usage = os.wait4(-1, os.WNOHANG)
        if pid == 0:
            for run in running.values():
                if time.time() - run["began"] > args.timeout:
                    run["process"].kill()
                    run["timed_out"] = True
            time.sleep(2)
            continue
        run = running.pop(pid, None)
        if run is None:
            continue
        finish(run, os.waitstatus_to_exitcode(status), usage)
        done.append(run)
    return done


def check_log(run):
    problems = []
    with open(run["log"]) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("flat: "):
                continue
            if line.startswith("FAIL: "):
                problems.append(line[6:])
            else:
                problems.append(f"unparsed line in {run['log']}: {line}")
    if run.get("timed_out"):
        problems.append("sta timed out")
    elif run["status"] != 0:
        problems.append(f"sta ended with status {run['status']}")
    return problems


def split_sections(path):
    sections = {}
    order = []
    current = None
    with open(path) as stream:
        lines = stream.read().split("\n")
    for line in lines[1:]:
        if HEADING.match(line) and line != "DEVELOPMENT RUN: not for sign-off":
            current = line
            order.append(current)
            sections[current] = []
        elif current is not None and line:
            sections[current].append(line)
    return lines[0], order, sections


def check_report(args, run):
    problems = []
    result = {"mismatches": []}
    if not os.path.isfile(run["report"]):
        return [f"no report {run['report']}"], result
    title, order, sections = split_sections(run["report"])
    if title != f"FLAT TIMING gyrfalcon_sb corner {run['corner']} mode {run['mode']}":
        problems.append(f"report title is {title!r}")
    expected = [name for name in SECTIONS if name != "ANNOTATION" or args.top_spef] + ENDPOINT_SECTIONS \
        + PATH_SECTIONS + ["END"]
    missing = [name for name in expected if name not in order]
    if missing:
        problems.append(f"report sections missing: {', '.join(missing)}")
    unknown = [name for name in order if name not in expected]
    if unknown:
        problems.append(f"unknown report sections: {', '.join(unknown)}")

    def unparsed(section, line):
        problems.append(f"unparsed line in {section}: {line.strip()}")

    for line in sections.get("LIBRARIES", []):
        unparsed("LIBRARIES", line)
    for line in sections.get("LINK", []):
        if PORT_MISSING_IN_SLICE.match(line):
            result["mismatches"].append(line.strip())
        else:
            unparsed("LINK", line)
    open_pins = set()
    for line in sections.get("PORT MISMATCHES", []):
        if line.startswith("  open "):
            result["mismatches"].append(line.strip())
            open_pins.add(line[7:])
        elif not re.match(r"^  slice ports open at the top: \d+$", line):
            unparsed("PORT MISMATCHES", line)
    # The slice's SPEF names its ports, also those that the top leaves open.
    for line in sections.get("PARASITICS", []):
        match = SPEF_OPEN_PORT.match(line)
        if not match or match.group(1).replace("\\", "") not in open_pins:
            unparsed("PARASITICS", line)
    for line in sections.get("ANNOTATION", []):
        match = re.match(r"^  drivers without parasitics \d+, of which with loads (\d+)$", line) \
            or re.match(r"^  drivers with part of their parasitics (\d+)$", line)
        if match:
            if int(match.group(1)):
                problems.append(line.strip())
        elif not line.startswith("  unannotated "):
            unparsed("ANNOTATION", line)
    for line in sections.get("CONSTRAINTS", []):
        if PORT_MISSING_IN_SDC.match(line):
            result["mismatches"].append(line.strip())
        elif not NO_COMMON_PERIOD.match(line):
            unparsed("CONSTRAINTS", line)
    for line in sections.get("CLOCKS", []):
        if not re.match(r"^  \S+ period \d+\.\d ps, (propagated|ideal)(, budgets from \S+)?$", line):
            unparsed("CLOCKS", line)
        elif not args.development and "ideal" in line:
            problems.append(f"clock not propagated: {line.strip()}")
    for line in sections.get("TIMING UPDATE", []):
        if not NO_COMMON_PERIOD.match(line):
            unparsed("TIMING UPDATE", line)
    for line in sections.get("SUMMARY", []):
        match = SUMMARY.match(line)
        if match:
            result[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        else:
            unparsed("SUMMARY", line)
    for check in ("setup", "hold"):
        if check not in result:
            problems.append(f"no {check} line in SUMMARY")
    for name in ENDPOINT_SECTIONS:
        for line in sections.get(name, []):
            if not (ENDPOINT.match(line) or ENDPOINT_HEADER.match(line) or NO_COMMON_PERIOD.match(line)
                    or line == "  No paths found."):
                unparsed(name, line)
    for name in PATH_SECTIONS:
        lines = sections.get(name, [])
        slacks = [float(match.group(1)) for match in map(SLACK.match, lines) if match]
        if lines == ["  No paths found."]:
            result[name] = None
        elif slacks:
            result[name] = min(slacks)
        elif name in sections:
            problems.append(f"{name} has neither paths nor 'No paths found.'")
        for line in lines:
            if re.match(r"^  (Warning|Error)", line) and not NO_COMMON_PERIOD.match(line):
                unparsed(name, line)
    if result["mismatches"] and not args.development:
        problems.append(f"{len(result['mismatches'])} port mismatches between the netlists")
    if not args.development:
        for check in ("setup", "hold"):
            if check in result and result[check][0] < 0:
                problems.append(f"{check} fails by {-result[check][0]:.1f} ps")
    return problems, result


def summary_line(args, run, result):
    def slack(name):
        value = result.get(name)
        return "none" if value is None else f"{value:.1f}"

    text = f"flat {run['corner']} {run['mode']}:"
    for check in ("setup", "hold"):
        if check in result:
            wns, tns = result[check]
            text += f" {check} WNS {wns:.1f} TNS {tns:.1f} ps,"
    text += (f" across the slice edge setup {slack('TOP TO SLICE, SETUP')}/{slack('SLICE TO TOP, SETUP')}"
             f"/{slack('SLICE TO SLICE, SETUP')} hold {slack('TOP TO SLICE, HOLD')}/{slack('SLICE TO TOP, HOLD')}"
             f"/{slack('SLICE TO SLICE, HOLD')} ps (top to slice/slice to top/slice to slice),"
             f" {len(result['mismatches'])} port mismatches, {run['seconds']:.0f} s, {run['memory']:.1f} GB")
    if args.development:
        parasitics = "estimated SPEF" if args.top_spef else "no SPEF"
        text += f" [DEVELOPMENT: {parasitics}, {args.clocks} clocks]"
    return text


def main():
    args = parse_args()
    problems = input_problems(args)
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        sys.exit(1)
    os.makedirs(args.reports, exist_ok=True)
    os.makedirs(args.logs, exist_ok=True)
    sessions = [(corner, mode) for corner in args.corners.split() for mode in args.modes.split()]
    failed = False
    for run in sorted(run_all(args, sessions), key=lambda run: sessions.index((run["corner"], run["mode"]))):
        problems = check_log(run)
        report_problems, result = check_report(args, run)
        problems += report_problems
        print(summary_line(args, run, result))
        for problem in problems[:10]:
            print(f"FAIL: flat {run['corner']} {run['mode']}: {problem}")
        if len(problems) > 10:
            print(f"FAIL: flat {run['corner']} {run['mode']}: {len(problems) - 10} more problems")
        failed = failed or bool(problems)
    print("FAIL: flat timing" if failed else "PASS: flat timing")
    sys.exit(1 if failed else 0)


main()
