import glob
import gzip
import os
import random
import re
import sys

WIDTH = 4096                               # patterns a simulation runs at once
MASK = (1 << WIDTH) - 1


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


# LIBERTY FUNCTIONS
def liberty_functions(lib_dir):
    functions = {}
    pattern = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"')
    for path in glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")):
        if not re.search(r"_(AO|OA|INVBUF|SIMPLE)_(RVT|LVT|SLVT)_", path):
            continue
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as stream:
            text = stream.read()
        cell = pin = None
        for match in pattern.finditer(text):
            if match.group(1):
                cell = match.group(1)
            elif match.group(2):
                pin = match.group(2)
            else:
                python = match.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
                if python.strip() == "1":
                    python = "-1"
                functions.setdefault(cell, {})[pin] = compile(python, cell, "eval")
    return functions


# SIMULATION
# Random patterns on every register, macro and port, evaluated through the
# logic in between. It serves to find nets by their function and to read how
# a net depends on another, never as the proof, which sign-off's equivalence
# check gives.
class Simulation:
    def __init__(self, functions, seed, forced=None):
        self.functions = functions
        self.seed = seed
        self.values = {}
        self.forced = forced or {}

    def value(self, net):
        key = net.getId()
        if key in self.forced:
            return self.forced[key]
        if key not in self.values:
            source = driver(net)
            master = source.getInst().getMaster() if source is not None else None
            function = self.functions.get(master.getName(), {}).get(source.getMTerm().getName()) if master else None
            if function is None:
                self.values[key] = random.Random(self.seed * 1000003 + key).getrandbits(WIDTH)
            else:
                inputs = {iterm.getMTerm().getName(): self.value(iterm.getNet())
                          for iterm in source.getInst().getITerms()
                          if iterm.isInputSignal() and iterm.getNet() is not None}
                self.values[key] = eval(function, {}, inputs) & MASK
        return self.values[key]

    def register(self, instance):
        """The register's state, the complement of its QN."""
        return ~self.value(instance.findITerm("QN").getNet()) & MASK


# Cones are evaluated recursively, some of them through long buffer chains.
sys.setrecursionlimit(20000)
