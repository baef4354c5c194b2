import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import level  # noqa: E402

BENCH = "tb/four_state_tb.sv"
MACRO_MODEL = "rtl/sim/fakeregfile_64x64.sv"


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


def rejected_lines(log, files):
    """The RTL lines that Icarus stopped on, each with its text."""
    found = {}
    with open(log) as stream:
        for line in stream:
            match = re.match(r"^(\S+?):(\d+): (error|sorry): (.*)", line)
            if match and match.group(1) in files and match.group(3) == "error":
                found.setdefault((match.group(1), int(match.group(2))), match.group(4).strip())
    lines = []
    for (path, number), message in sorted(found.items()):
        with open(os.path.join(ROOT, path)) as stream:
            text = stream.read().splitlines()[number - 1].strip()
        lines.append(f"  {path}:{number}: {text}  ({message})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top RTL from reset.")
    parser.add_argument("--front", default="yosys", choices=["yosys", "icarus"],
                        help="yosys: Icarus runs the RTL as Yosys elaborates it; icarus: Icarus reads the RTL files")
    parser.add_argument("--case", help="a test case added to the bench as a second root module")
    parser.add_argument("--design", default="design.json", help="the top's design file, which lists its RTL")
    parser.add_argument("--sources", default=".",
                        help="the folder that holds the revision's rtl/sim and tb, for the bench and the macro model")
    parser.add_argument("--work", default="build/scan_work/four_state")
    parser.add_argument("--report", default="build/scan_work/four_state/four_state.rpt")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.chdir(ROOT)
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    lines = []

    def finish(passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'} four-state, {args.front} front"
                     + (f", case {args.case}" if args.case else "") + f": {detail}, {time.time() - started:.0f} s")
        print("\n".join(lines))
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        sys.exit(0 if passed else 1)

    # SOURCES
    if not os.path.isfile(args.design):
        finish(False, f"no design file {args.design}")
    with open(args.design) as stream:
        design = json.load(stream)
    bench = os.path.normpath(os.path.join(args.sources, BENCH))
    macro_model = os.path.normpath(os.path.join(args.sources, MACRO_MODEL))
    missing = [path for path in design["files"] + [bench, macro_model] if not os.path.isfile(path)]
    if missing:
        finish(False, f"{len(missing)} sources missing, first {missing[0]}")
    config = level.load(design["top"])
    stdcell_models = os.path.join(config["platform_dir"], "verilog/stdcell")
    clock_gate_models = sorted(glob.glob(os.path.join(stdcell_models, "asap7sc7p5t_SEQ_RVT_TT_*.v")))
    if not clock_gate_models:
        finish(False, "no ASAP7 SEQ RVT Verilog model for the clock gate")
    if args.front == "yosys":
        # Elaboration and processes only, with no optimization, so that the
        # registers keep their unknown start and every mux its select.
        elaborated = os.path.join(args.work, "gyrfalcon_sb_elaborated.v")
        seq_lib = sorted(glob.glob(os.path.join(config["lib_dir"], "asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib")))[0]
        script = (f"read_liberty -lib {seq_lib}; "
                  + "".join(f"read_liberty -lib {path}; " for path in config.words("macro_libs"))
                  + f"read_slang --keep-hierarchy --threads 1 --top {design['top']} {' '.join(design['files'])}; "
                  + f"hierarchy -check -top {design['top']}; proc; write_verilog -noattr {elaborated}")
        error = run(["yosys", "-q", "-p", script], elaborated + ".log", args.timeout, dict(os.environ, TMPDIR="/tmp"))
        if error:
            finish(False, f"yosys elaboration: {error}")
        lines.append(f"elaborated {len(design['files'])} RTL files of {args.design} into {elaborated}")
        sources = [elaborated]
    else:
        sources = list(design["files"])

    # Each Liberate model carries its own timescale directive, so it comes last.
    sources += [macro_model, bench] + ([args.case] if args.case else []) + clock_gate_models[:1]
    roots = ["-s", "four_state_tb"]
    if args.case:
        with open(args.case) as stream:
            match = re.search(r"^\s*module\s+(\w+)", stream.read(), re.M)
        if not match:
            finish(False, f"no module in {args.case}")
        roots += ["-s", match.group(1)]

    # SIMULATION
    image = os.path.join(args.work, "four_state.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    error = run(["iverilog", "-g2012", "-o", image] + roots + sources, compile_log, args.timeout)
    if error:
        rejected = rejected_lines(compile_log, design["files"])
        if rejected:
            lines.append(f"Icarus rejects {len(rejected)} RTL lines:")
            lines += rejected
        finish(False, f"iverilog: {error}")
    simulation_log = os.path.join(args.work, "simulation.log")
    error = run(["vvp", "-n", image], simulation_log, args.timeout)
    with open(simulation_log) as stream:
        output = stream.read().splitlines()
    verdict = [line for line in output if line.startswith(("PASS four-state", "FAIL four-state"))]
    lines += [line for line in output if line not in verdict and not line.startswith(("VCD", bench))]
    if error or len(verdict) != 1:
        finish(False, f"vvp: {error or 'no verdict in ' + simulation_log}")
    finish(verdict[0].startswith("PASS"), verdict[0].split(": ", 1)[1])


main()
