"""Runs the top's bench on copies of the RTL with one line changed, and passes
only where the bench fails with the expected message.

Each fault of the case file names an RTL file, the text of the one line to
replace (it must match exactly one line, leading and trailing blanks aside),
its replacement, the bench run (plusargs) that must fail and a text that one
of its BENCH FAIL lines must hold. Verilator builds the bench with --binary
--timing, warnings stopping nothing, with the macro's simulation model and
the kit's Verilog model of the clock gate cell, and each run gets the first
clock's period last. A fault fails the self-test when the bench passes it,
when no BENCH FAIL line holds the text, and when anything cannot run.

A fault with a "miss" entry instead of a run is a known miss of the bench,
with its reason: it is reported as MISS while every run of the design's bench
passes it, and it fails the self-test once some run fails, so that the list
is kept true.
"""
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import level  # noqa: E402

MACRO_MODEL = "rtl/sim/fakeregfile_64x64.sv"


def run(command, log, timeout, cwd):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except FileNotFoundError:
            return f"{command[0]} not found"
    return None if done.returncode == 0 else f"exit {done.returncode}"


def check_fault(fault, design, clock_gate_model, work, jobs, timeout):
    """Returns (passed, detail) for one fault."""
    name = fault["name"]
    folder = os.path.join(work, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    # FAULTY COPY
    if fault["file"] not in design["files"]:
        return False, f"{fault['file']} is not an RTL file of the design"
    sources = []
    changed = []
    for path in design["files"]:
        copy = os.path.join(folder, "rtl", os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(os.path.join(ROOT, path)) as stream:
            lines = stream.read().split("\n")
        if path == fault["file"]:
            for number, text in enumerate(lines):
                if text.strip() == fault["old"]:
                    indent = text[:len(text) - len(text.lstrip())]
                    lines[number] = indent + fault["new"]
                    changed.append(number + 1)
        with open(copy, "w") as stream:
            stream.write("\n".join(lines))
        sources.append(copy)
    if len(changed) != 1:
        return False, f"'{fault['old']}' matches {len(changed)} lines of {fault['file']}, not one"

    # BUILD
    bench = design["bench"]
    image_dir = os.path.join(folder, "obj")
    command = (["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(jobs),
                "--top-module", bench["top"], "-Mdir", image_dir, clock_gate_model,
                os.path.join(ROOT, MACRO_MODEL)] + sources
               + [os.path.join(ROOT, path) for path in bench["files"]])
    error = run(command, os.path.join(folder, "build.log"), timeout, ROOT)
    image = os.path.join(image_dir, "V" + bench["top"])
    if error or not os.path.isfile(image):
        return False, f"verilator: {error or 'no image'}, see {folder}/build.log"

    # RUNS
    # A caught fault names the run that must fail. A listed miss is run in
    # every run of the design's bench, all of which must pass it.
    where = f"{fault['file']} line {changed[0]}"
    runs = bench["plusargs"] if "miss" in fault else [fault["run"]]
    passed_runs = 0
    for number, plusargs in enumerate(runs):
        log = os.path.join(folder, f"run{number}.log")
        error = run([image] + plusargs.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"],
                    log, timeout, ROOT)
        with open(log, errors="replace") as stream:
            output = [line.rstrip("\n") for line in stream]
        failures = [line for line in output if line.startswith("BENCH FAIL")]
        bench_lines = [line for line in output if line.startswith("BENCH ")]
        if bench_lines and bench_lines[-1] == "BENCH PASS" and not failures and not error:
            passed_runs += 1
            continue
        if "miss" in fault:
            return False, (f"{name} ({where}) is listed as a miss, but {plusargs} does not pass it"
                           f" ({failures[0] if failures else 'run ' + (error or 'exit 0')}): take it off the list")
        matching = [line for line in failures if fault["expect"] in line]
        if not matching:
            return False, (f"{name} ({where}): no BENCH FAIL line holds '{fault['expect']}'"
                           f" ({len(failures)} BENCH FAIL lines, run {error or 'exit 0'}), see {log}")
        return True, f"{name} ({where}) fails {plusargs}: {matching[0]}"
    if "miss" in fault:
        return None, f"{name} ({where}) passes all {passed_runs} runs of the bench (listed miss): {fault['miss']}"
    return False, f"the bench passed {name} ({where}) in {fault['run']}"


def main():
    parser = argparse.ArgumentParser(description="The top's bench on one-line faults of the RTL.")
    parser.add_argument("--cases", default="tests/cases/bench_faults.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/ci/bench_fault")
    parser.add_argument("--report", default="build/ci/bench_fault/bench_fault.rpt")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.chdir(ROOT)
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    lines = []

    def finish(passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'} bench faults: {detail}, {time.time() - started:.0f} s")
        print("\n".join(lines))
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        sys.exit(0 if passed else 1)

    try:
        with open(args.design) as stream:
            design = json.load(stream)
        with open(args.cases) as stream:
            faults = json.load(stream)["faults"]
    except (OSError, ValueError, KeyError) as error:
        finish(False, f"cannot read the design or the cases: {error}")
    if not faults:
        finish(False, f"no fault in {args.cases}")
    config = level.load(design["top"])
    models = sorted(glob.glob(os.path.join(config["platform_dir"], "verilog/stdcell",
                                           "asap7sc7p5t_SEQ_RVT_TT_*.v")))
    if not models:
        finish(False, "no ASAP7 SEQ RVT Verilog model for the clock gate")
    failed = 0
    missed = 0
    for fault in faults:
        passed, detail = check_fault(fault, design, models[0], args.work, args.jobs, args.timeout)
        if passed is None:
            lines.append(f"MISS {detail}")
            missed += 1
        else:
            lines.append(f"{'PASS' if passed else 'FAIL'} {detail}")
            failed += 0 if passed else 1
    caught = len(faults) - failed - missed
    finish(failed == 0, f"{caught} of {len(faults)} faults caught, {missed} listed as misses"
           + (f", {failed} failed" if failed else ""))


main()
