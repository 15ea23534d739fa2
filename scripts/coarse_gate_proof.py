#!/usr/bin/env python3
"""Proves that no flop below a coarse clock gate changes while the gate is off, and that no input port
reaches a coarse gate's enable pins through logic alone."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GATE_CELL = "sg13g2_slgcp_1"
GATE_STUB = f"module {GATE_CELL} (input CLK, input GATE, input SCE, output GCLK);\nendmodule\n"
RESET_SYNC = ("mf_reset_sync", "rst_n_out")
SOLVER_TIMEOUT = 300
TOOL_TIMEOUT = 1200

# flop types left after proc, memory and dffunmap, with their asynchronous pins
FLOPS = {
    "$dff": [],
    "$adff": [("ARST", "ARST_POLARITY")],
    "$aldff": [("ALOAD", "ALOAD_POLARITY")],
    "$dffsr": [("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY")],
}
STATE_CELLS = re.compile(r"^\$(_?(s|a|al)?dff|_?(a)?dlatch|_?sr|_?ff|mem|anyinit|anyseq|anyconst|allseq|allconst|initstate)", re.I)
CLOCK_PINS = ("CLK", "C", "EN", "E", "RD_CLK", "WR_CLK")
NO_OUTPUT_CELLS = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}


class CheckError(Exception):
    pass


class Log:
    def __init__(self, path):
        if path:
            path.parent.mkdir(parents=True, exist_ok=True)
        self.handle = open(path, "w") if path else None

    def write(self, text, echo=True):
        if echo:
            print(text, flush=True)
        if self.handle:
            self.handle.write(text + "\n")
            self.handle.flush()


def run(command, log_path, cwd, timeout=TOOL_TIMEOUT):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, check=False, cwd=cwd)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    log_path.write_text(result.stdout + result.stderr)
    return result


# sources

def design_sources(root, design, top):
    path = design or root / "design.json"
    if not path.is_file():
        raise CheckError(f"missing {path}")
    data = json.loads(path.read_text())
    files = [root / name for name in data.get("files", [])]
    if not files:
        raise CheckError(f"{path} lists no RTL files")
    resets = [(entry["port"], entry.get("active", "low")) for entry in [data.get("reset"), *data.get("more_resets", [])]
              if entry]
    return files, top or data.get("top"), resets


def apply_patch(patch, files, root, build):
    """Copies the sources below build/src, keeping their paths from the root, and patches the copy."""
    source = build / "src"
    copies = []
    for path in files:
        try:
            relative = path.resolve().relative_to(root.resolve())
        except ValueError:
            raise CheckError(f"{path} is outside {root}, so a patch cannot name it")
        copy = source / relative
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, copy)
        copies.append(copy)
    before = {copy: copy.read_text() for copy in copies}
    result = run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(source),
                  "-i", str(patch.resolve())], build / "patch.log", build)
    if result.returncode != 0 or list(source.rglob("*.rej")):
        raise CheckError(f"{patch} does not apply, see {build / 'patch.log'}")
    changed = [copy for copy in copies if copy.read_text() != before[copy]]
    if not changed:
        raise CheckError(f"{patch} changes none of the RTL files")
    return copies, [str(copy.relative_to(source)) for copy in changed]


def elaborate(files, blackboxes, top, build):
    stub = build / f"{GATE_CELL}.v"
    stub.write_text(GATE_STUB)
    names = [GATE_CELL, RESET_SYNC[0]] + [path.stem for path in blackboxes]
    netlist = build / "netlist.json"
    script = build / "elaborate.ys"
    script.write_text(
        f"read_slang --top {top} --ignore-assertions {' '.join('--blackboxed-module ' + name for name in names)} "
        f"{' '.join(str(path) for path in [*files, *blackboxes, stub])}\n"
        f"hierarchy -check -top {top}\n"
        f"setattr -set keep 1 {' '.join('t:' + name for name in names)}\n"
        "proc\n"
        "flatten\n"
        "memory\n"
        "dffunmap\n"
        "opt_clean\n"
        f"write_json {netlist}\n")
    result = run(["yosys", "-q", "-l", str(build / "elaborate.log"), "-s", str(script)], build / "elaborate.out", build)
    if result.returncode != 0 or not netlist.is_file():
        log = build / "elaborate.log"
        text = log.read_text(errors="replace") if log.is_file() else result.stdout + result.stderr
        errors = [line for line in text.splitlines() if "error" in line.lower()][:8]
        raise CheckError("the design does not read:\n  " + "\n  ".join(errors or [f"see {build / 'elaborate.log'}"]))
    data = json.loads(netlist.read_text())
    if top not in data["modules"]:
        raise CheckError(f"no module {top} in the netlist")
    return data["modules"][top], {name for name, body in data["modules"].items()
                                  if body.get("attributes", {}).get("blackbox")}


# netlist structure

def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


class Netlist:
    def __init__(self, module, blackboxes):
        self.module = module
        self.cells = module["cells"]
        self.blackboxes = blackboxes
        self.driver = {}
        self.names = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin, index)
        # shortest public name of each bit, for reports
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].count("."), len(item[0]))):
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if width == 1 else f"{name}[{index + offset}]"

    def bits_named(self, name):
        net = self.module["netnames"].get(name)
        if net is None:
            raise CheckError(f"no net {name} in the netlist")
        return net["bits"]

    def is_gate(self, name):
        return self.cells[name]["type"] == GATE_CELL

    def is_state(self, name):
        cell_type = self.cells[name]["type"]
        return cell_type in self.blackboxes or bool(STATE_CELLS.match(cell_type))

    def bit_name(self, bit):
        driver = self.driver.get(bit)
        if driver and driver[0] == "cell" and driver[1].startswith("$driver$"):
            width = len(self.cells[driver[1]]["connections"][driver[2]])
            label = driver[1][len("$driver$"):]
            return label if width == 1 else f"{label}[{driver[3]}]"
        return self.names.get(bit, f"bit {bit}")

    def flop_label(self, name):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        return self.label(self.cells[name]["connections"]["Q"])

    def label(self, bits):
        """A readable name for a flop's Q bits: the variable's name, with a range when only part is held."""
        names = [self.names.get(bit, "?") for bit in bits]
        base = {re.sub(r"\[\d+\]$", "", name) for name in names}
        if len(base) == 1:
            base = base.pop()
            net = self.module["netnames"].get(base)
            if net and net["bits"] == bits:
                return base
            indices = [int(re.search(r"\[(\d+)\]$", name).group(1)) for name in names if name.endswith("]")]
            if len(indices) == len(names):
                return f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else names[0]
        return "{" + ", ".join(names) + "}"


def trace_clocks(netlist):
    """Clock pins of every flop, latch, memory and macro, each traced to its root through the gate cells.

    Returns the clocked elements as (cell, pin, chain) with the chain of gate
    cells from the root down, the clock pins that cannot be traced, and the
    ports at the roots.
    """
    untraced = []
    roots = set()

    def chain_of(bit):
        path = []
        seen = set()
        while True:
            if not isinstance(bit, int):
                return path[::-1], f"constant {bit}"
            driver = netlist.driver.get(bit)
            if driver is None:
                return path[::-1], "undriven"
            if driver[0] == "port":
                return path[::-1], f"port {driver[1]}"
            cell = driver[1]
            if not netlist.is_gate(cell) or driver[2] != "GCLK":
                return path[::-1], f"cell {cell} ({netlist.cells[cell]['type']})"
            if cell in seen:
                return path[::-1], f"loop at {cell}"
            seen.add(cell)
            path.append(cell)
            bit = netlist.cells[cell]["connections"]["CLK"][0]

    elements = []
    for name, cell in netlist.cells.items():
        cell_type = cell["type"]
        if cell_type == GATE_CELL:
            continue
        if cell_type in FLOPS:
            pins = ["CLK"]
        elif cell_type in netlist.blackboxes:
            pins = [pin for pin in cell["connections"] if pin.upper().endswith("CLK")]
        elif STATE_CELLS.match(cell_type):
            pins = [pin for pin in cell["connections"] if pin in CLOCK_PINS]
        else:
            continue
        for pin in pins:
            bits = cell["connections"][pin]
            for bit in bits:
                chain, root = chain_of(bit)
                if root.startswith("port "):
                    roots.add(root[len("port "):])
                elif not root.startswith("constant"):
                    untraced.append((name, pin, root))
                elements.append((name, pin, chain))
    return elements, untraced, roots


def ports_reaching(netlist, bits):
    """Input ports that drive the bits through combinational cells alone, without a flop, latch or macro between."""
    stack = [bit for bit in bits if isinstance(bit, int)]
    seen, ports = set(), set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None:
            continue
        if driver[0] == "port":
            ports.add(driver[1])
            continue
        if netlist.is_state(driver[1]):
            continue
        cell = netlist.cells[driver[1]]
        for pin, pin_bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input":
                stack.extend(b for b in pin_bits if isinstance(b, int))
    return ports


# proof problem

class Problem:
    """One combinational module in Yosys JSON, built on the netlist's bit numbers."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = {}
        self.ports = {}
        used = [bit for net in netlist.module["netnames"].values() for bit in net["bits"]]
        used += [bit for cell in netlist.cells.values() for bits in cell["connections"].values() for bit in bits]
        self.next_bit = 1 + max([bit for bit in used if isinstance(bit, int)] + [1])
        self.free = {}
        self.copied = set()

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def cell(self, cell_type, inputs, width, **parameters):
        name = f"$proof{len(self.cells)}"
        output = self.new_bits(width)
        connections = dict(inputs, Y=output)
        params = {key: format(value, "032b") for key, value in parameters.items()}
        for pin, bits in inputs.items():
            params.setdefault(f"{pin}_WIDTH", format(len(bits), "032b"))
            params.setdefault(f"{pin}_SIGNED", format(0, "032b"))
        params["Y_WIDTH"] = format(width, "032b")
        self.cells[name] = {"type": cell_type, "parameters": params, "attributes": {},
                            "port_directions": {**{pin: "input" for pin in inputs}, "Y": "output"},
                            "connections": connections}
        return output

    def port(self, name, bits, direction):
        self.ports[name] = {"direction": direction, "bits": bits}

    def output(self, name, bits):
        self.port(name, self.cell("$pos", {"A": bits}, len(bits)), "output")

    def constant_free(self, bits):
        """x and z constants become free inputs, so no undefined value is read as 0."""
        result = []
        for bit in bits:
            if bit in ("x", "z"):
                (fresh,) = self.new_bits(1)
                self.free[fresh] = "undefined constant"
                result.append(fresh)
            else:
                result.append(bit)
        return result

    def cone(self, bits):
        """Copies the combinational cells that drive the bits, cutting at state, black boxes and ports."""
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.netlist.driver.get(bit)
            if driver is None:
                self.free.setdefault(bit, "undriven")
                continue
            if driver[0] == "port":
                self.free.setdefault(bit, f"port {driver[1]}")
                continue
            name = driver[1]
            if self.netlist.is_state(name) or self.netlist.cells[name]["type"] in NO_OUTPUT_CELLS:
                self.free.setdefault(bit, f"output of {name}")
                continue
            if name in self.copied:
                continue
            self.copied.add(name)
            cell = self.netlist.cells[name]
            connections = {}
            directions = cell.get("port_directions", {})
            for pin, pin_bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    pin_bits = self.constant_free(pin_bits)
                    stack.extend(bit for bit in pin_bits if isinstance(bit, int))
                connections[pin] = pin_bits
            self.cells[name] = dict(cell, connections=connections)

    def check_loops(self):
        """Fails on a combinational loop, which would add constraints instead of logic."""
        driven_by = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            driven_by[bit] = name
        state = {}
        for start in self.cells:
            if start in state:
                continue
            stack = [(start, iter(self.inputs_of(start, driven_by)))]
            state[start] = 1
            while stack:
                name, children = stack[-1]
                child = next(children, None)
                if child is None:
                    state[name] = 2
                    stack.pop()
                elif state.get(child) == 1:
                    raise CheckError(f"combinational loop through {child}")
                elif child not in state:
                    state[child] = 1
                    stack.append((child, iter(self.inputs_of(child, driven_by))))

    def inputs_of(self, name, driven_by):
        cell = self.cells[name]
        return {driven_by[bit] for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin) == "input" for bit in bits if bit in driven_by}

    def finish(self, name):
        for bit in self.free:
            self.ports.setdefault(f"free_{bit}", {"direction": "input", "bits": [bit]})
        return {"creator": "coarse_gate_proof.py", "modules": {name: {
            "attributes": {"top": format(1, "032b")}, "ports": self.ports, "cells": self.cells, "netnames": {
                port: {"hide_name": 0, "bits": body["bits"], "attributes": {}} for port, body in self.ports.items()}}}}


def enable_bits(netlist, gate):
    connections = netlist.cells[gate]["connections"]
    return connections["GATE"] + connections["SCE"]


def build_problem(netlist, coarse, flops, macros, assumptions):
    """premise: the coarse gate is off and the assumptions hold; bad: some element below it would change."""
    problem = Problem(netlist)

    def gate_on(gate):
        bits = problem.constant_free(enable_bits(netlist, gate))
        problem.cone(bits)
        return problem.cell("$reduce_or", {"A": bits}, 1)

    def chain_on(chain):
        if not chain:
            return ["1"]
        ons = [gate_on(gate)[0] for gate in chain]
        return problem.cell("$reduce_and", {"A": ons}, 1) if len(ons) > 1 else ons

    # premise
    closed = problem.constant_free(enable_bits(netlist, coarse))
    premise_bits, premise_values = list(closed), "0" * len(closed)
    for bits, value in assumptions:
        premise_bits += problem.constant_free(bits)
        premise_values += value
    problem.cone(premise_bits)
    constant = [("1" if value == "1" else "0") for value in premise_values]
    problem.output("premise", problem.cell("$eq", {"A": premise_bits, "B": constant}, 1))

    # flops below the gate
    fires = []
    for index, (name, chain) in enumerate(flops):
        cell = netlist.cells[name]
        d = problem.constant_free(cell["connections"]["D"])
        q = cell["connections"]["Q"]
        problem.cone(d + q)
        on = chain_on(chain)
        changes = problem.cell("$ne", {"A": d, "B": q}, 1)
        fire = problem.cell("$logic_and", {"A": on, "B": changes}, 1)
        problem.output(f"flop{index}_d", d)
        problem.output(f"flop{index}_q", q)
        problem.output(f"flop{index}_fire", fire)
        fires += fire

    # macros below the gate
    for index, (name, pin, chain, enables) in enumerate(macros):
        bits = problem.constant_free(enables)
        problem.cone(bits)
        on = chain_on(chain)
        access = problem.cell("$reduce_or", {"A": bits}, 1)
        fire = problem.cell("$logic_and", {"A": on, "B": access}, 1)
        problem.output(f"macro{index}_fire", fire)
        problem.output(f"macro{index}_enables", bits)
        fires += fire

    problem.output("bad", problem.cell("$reduce_or", {"A": fires}, 1) if fires else ["0"])

    # signals of the enable, for the counterexample
    support = enable_support(netlist, enable_bits(netlist, coarse))
    for index, (label, bits) in enumerate(support):
        problem.output(f"support{index}", bits)
        problem.cone(bits)
    problem.check_loops()
    return problem, support


def enable_support(netlist, bits):
    """The flop outputs, ports and black box outputs that the enable depends on, grouped by name."""
    stack = [bit for bit in bits if isinstance(bit, int)]
    seen, leaves = set(), []
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "port" or netlist.is_state(driver[1]):
            leaves.append(bit)
            continue
        cell = netlist.cells[driver[1]]
        for pin, pin_bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input":
                stack.extend(b for b in pin_bits if isinstance(b, int))
    groups = {}
    for bit in leaves:
        name = netlist.bit_name(bit)
        match = re.search(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append((index, bit))
    support = []
    for base, group in sorted(groups.items()):
        group.sort(key=lambda item: item[0] or 0)
        indices = [index for index, _ in group]
        label = base
        if None not in indices and len(indices) > 1:
            label = f"{base}[{indices[-1]}:{indices[0]}]"
            if indices != list(range(indices[0], indices[-1] + 1)):
                label = f"{base}[{','.join(str(index) for index in reversed(indices))}]"
        elif None not in indices:
            label = f"{base}[{indices[0]}]"
        support.append((label, [bit for _, bit in group]))
    return support


# solving

def solve(problem, name, gate, build, timeout):
    """Returns 'pass', 'fail' with a model, or raises on anything undecided."""
    path = build / f"{name}.json"
    path.write_text(json.dumps(problem.finish(name)))
    shows = sorted(port for port, body in problem.ports.items() if body["direction"] == "output"
                   and port not in ("premise", "bad"))
    script = build / f"{name}.ys"
    show = " ".join(f"-show {port}" for port in shows)
    script.write_text(
        f"read_json {path}\n"
        f"sat -timeout {timeout} -set premise 1 {name}\n"
        f"sat -timeout {timeout} -set premise 1 -prove bad 0 {show} {name}\n")
    log = build / f"{name}.log"
    result = run(["yosys", "-q", "-l", str(log), "-s", str(script)], build / f"{name}.out", build, timeout=4 * timeout + 60)
    text = log.read_text(errors="replace") if log.is_file() else ""
    if result.returncode != 0:
        raise CheckError(f"yosys failed on the problem for {gate}, see {log}")
    verdicts = re.findall(r"^SAT (?:solving|proof) finished - (.*)$", text, re.M)
    if "Interrupted SAT solver" in text:
        raise CheckError(f"the solver timed out after {timeout} s on {gate}, see {log}")
    if len(verdicts) != 2:
        raise CheckError(f"the solver did not decide {gate}, see {log}")
    if not verdicts[0].startswith("model found"):
        raise CheckError(f"the premise for {gate} cannot hold, so its proof would be empty, see {log}")
    if verdicts[1] == "no model found: SUCCESS!":
        return "pass", {}
    if verdicts[1] != "model found: FAIL!":
        raise CheckError(f"unexpected solver result '{verdicts[1]}' on {gate}, see {log}")
    model = {}
    table = text[text.rindex("model found: FAIL!"):]
    for port in shows:
        match = re.search(r"^\s+\\" + re.escape(port) + r"\s+\S+\s+\S+\s+([01xz]+)\s*$", table, re.M)
        if not match:
            raise CheckError(f"no value for {port} in the counterexample, see {log}")
        model[port] = match.group(1)
    return "fail", model


def value(bits):
    return f"{len(bits)}'h{int(bits, 2):x}" if set(bits) <= {"0", "1"} else f"{len(bits)}'b{bits}"


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", type=Path, default=ROOT, help="project root whose design.json and tb/models are read")
    parser.add_argument("--design", type=Path, help="design file (default ROOT/design.json)")
    parser.add_argument("--files", type=Path, nargs="+", help="RTL files to read instead of the design file's list")
    parser.add_argument("--top", help="top module (default the design file's top)")
    parser.add_argument("--blackbox", type=Path, action="append", default=None, metavar="FILE",
                        help="model whose module is kept as a black box (default ROOT/tb/models/*.sv)")
    parser.add_argument("--reset", action="append", default=None, metavar="PORT[:high]",
                        help="reset port held inactive (default the resets of the design file)")
    parser.add_argument("--test-enable", default="scan_en", help="test enable port held low")
    parser.add_argument("--gate-name", default="coarse_gate", help="instance name of the coarse clock gates")
    parser.add_argument("--allowed-input", action="append", default=[], metavar="PORT",
                        help="input port allowed to reach a coarse gate's enable pins through logic alone, "
                             "besides the clocks, resets and test enable")
    parser.add_argument("--patch", type=Path, help="unified diff applied to a copy of the RTL before it is read")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "coarse_gate_proof",
                        help="folder for intermediate files, emptied first")
    parser.add_argument("--timeout", type=int, default=SOLVER_TIMEOUT, help="seconds per solver call")
    parser.add_argument("--log", type=Path, help="write the report to this file as well")
    args = parser.parse_args()

    root = args.root.resolve()
    build = args.build.resolve()
    marker = build / ".coarse_gate_proof"
    if build.exists() and any(build.iterdir()) and not marker.exists():
        print(f"COARSE-GATE FAIL  {build} holds files of something else, so it is not emptied")
        return 1
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    marker.touch()
    log = Log(args.log)
    start = time.time()
    try:
        failed = check(args, root, build, log)
    except CheckError as error:
        log.write(f"COARSE-GATE FAIL  {error}")
        return 1
    except Exception as error:
        log.write(f"COARSE-GATE FAIL  the check crashed: {error!r}")
        raise
    log.write(f"run time {time.time() - start:.0f} s", echo=False)
    return 1 if failed else 0


def check(args, root, build, log):
    # sources
    if args.files:
        files = [path.resolve() for path in args.files]
        top = args.top
        if not top:
            raise CheckError("--files needs --top")
        resets = []
    else:
        files, top, resets = design_sources(root, args.design, args.top)
    if args.reset is not None:
        resets = [(entry.split(":")[0], "high" if entry.endswith(":high") else "low") for entry in args.reset]
    if args.blackbox is not None:
        blackboxes = [path.resolve() for path in args.blackbox]
    else:
        blackboxes = [] if args.files else sorted((root / "tb" / "models").glob("*.sv"))
    missing = [str(path) for path in [*files, *blackboxes] if not path.is_file()]
    if missing:
        raise CheckError(f"missing file {missing[0]}")
    log.write(f"reading {len(files)} RTL files and {len(blackboxes)} black box models under {root}, top {top}")
    if args.patch:
        files, changed = apply_patch(args.patch, files, root, build)
        log.write(f"patched {', '.join(changed)} with {args.patch}")

    module, blackbox_modules = elaborate(files, blackboxes, top, build)
    netlist = Netlist(module, blackbox_modules)

    # clock tree
    elements, untraced, clock_ports = trace_clocks(netlist)
    for name, pin, root_driver in untraced:
        log.write(f"UNTRACED  clock pin {pin} of {name} is driven by {root_driver}")
    gates = [name for name, cell in netlist.cells.items() if cell["type"] == GATE_CELL]
    coarse = sorted(name for name in gates if name.split(".")[-2:-1] == [args.gate_name])
    flop_count = sum(1 for name, _, _ in elements if netlist.cells[name]["type"] in FLOPS)
    log.write(f"{flop_count} flops (word-level cells), {len(gates)} clock gate cells, "
              f"{len(coarse)} coarse gates named {args.gate_name}")
    if untraced:
        raise CheckError(f"{len(untraced)} clock pins cannot be traced to a port through gate cells")
    if not coarse:
        raise CheckError(f"no coarse gate found (no {GATE_CELL} inside an instance named {args.gate_name})")

    # assumptions
    assumptions = [(netlist.bits_named(args.test_enable), "0")]
    notes = [f"{args.test_enable} low"]
    for port, active in resets:
        bits = netlist.bits_named(port)
        assumptions.append((bits, ("0" if active == "high" else "1") * len(bits)))
        notes.append(f"{port} released")
    module_name, port = RESET_SYNC
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] == module_name:
            bits = cell["connections"][port]
            assumptions.append((bits, "1" * len(bits)))
            notes.append(f"{name}.{port} released")
    log.write("assumed: " + ", ".join(notes) + ", asynchronous reset and load pins of the checked flops inactive")

    # port rule
    exempt = {*clock_ports, *(port for port, _ in resets), args.test_enable, *args.allowed_input}
    inputs = {name for name, port in netlist.module["ports"].items() if port["direction"] == "input"}
    unknown = sorted(set(args.allowed_input) - inputs)
    if unknown:
        raise CheckError(f"--allowed-input names {', '.join(unknown)}, which is not an input port of {top}")
    log.write(f"inputs allowed to reach a coarse enable through logic alone: {', '.join(sorted(exempt & inputs))}")

    failed, changing, from_ports, empty = 0, 0, 0, 0
    for gate in coarse:
        flops, macros, fine = [], [], set()
        for name, pin, chain in elements:
            if gate not in chain:
                continue
            below = chain[chain.index(gate) + 1:]
            fine.update(below)
            cell = netlist.cells[name]
            if cell["type"] in FLOPS:
                if (name, tuple(below)) not in flops:
                    flops.append((name, tuple(below)))
            elif cell["type"] == RESET_SYNC[0]:
                raise CheckError(f"reset synchronizer {name} is clocked below {gate}, which the proof cannot model")
            elif cell["type"] in netlist.blackboxes:
                prefix = pin[:-3]
                enables = [bit for suffix in ("MEN", "BIST_MEN") for bit in
                           cell["connections"].get(prefix + suffix, [])]
                if not enables:
                    raise CheckError(f"macro {name} is clocked below {gate} at {pin} and has no {prefix}MEN pin")
                macros.append((name, pin, tuple(below), enables))
            else:
                raise CheckError(f"{cell['type']} cell {name} is clocked below {gate}, which the proof cannot model")
        flop_assumptions = list(assumptions)
        for name, _ in flops:
            cell = netlist.cells[name]
            for pin, polarity in FLOPS[cell["type"]]:
                bits = cell["connections"][pin]
                inactive = "0" if parameter(cell, polarity) else "1"
                flop_assumptions.append((bits, inactive * len(bits)))
        if not flops and not macros:
            failed += 1
            empty += 1
            log.write(f"FAIL  {gate}  nothing is clocked below this gate")
            continue
        reaching = {pin: sorted(ports_reaching(netlist, netlist.cells[gate]["connections"][pin]) - exempt)
                    for pin in ("GATE", "SCE")}
        direct = sum(1 for _, chain in flops if not chain)
        bits = sum(len(netlist.cells[name]["connections"]["Q"]) for name, _ in flops)
        summary = (f"{gate}  flops {len(flops)} ({bits} bits), direct {direct}, behind fine gates {len(flops) - direct}, "
                   f"fine gates {len(fine)}, macros {len(macros)}")
        for name, chain in flops:
            log.write(f"  {gate}  flop {netlist.flop_label(name)}  {' > '.join(chain) or 'direct'}", echo=False)
        for name, pin, chain, _ in macros:
            log.write(f"  {gate}  macro {name} {pin}  {' > '.join(chain) or 'direct'}", echo=False)
        problem, support = build_problem(netlist, gate, flops, macros, flop_assumptions)
        verdict, model = solve(problem, f"proof_{coarse.index(gate)}", gate, build, args.timeout)
        if verdict == "pass" and not any(reaching.values()):
            log.write(f"PASS  {summary}")
            continue
        failed += 1
        log.write(f"FAIL  {summary}")
        for pin, ports in reaching.items():
            if ports:
                log.write(f"  input port  {', '.join(ports)} reaches {pin} through logic alone")
        from_ports += any(reaching.values())
        if verdict == "pass":
            continue
        changing += 1
        for index, (name, chain) in enumerate(flops):
            if model[f"flop{index}_fire"] == "1":
                path = f" behind {', '.join(chain)}" if chain else " direct"
                log.write(f"  changes  {netlist.flop_label(name)}  Q {value(model[f'flop{index}_q'])}  "
                          f"D {value(model[f'flop{index}_d'])}{path}")
        for index, (name, pin, chain, _) in enumerate(macros):
            if model[f"macro{index}_fire"] == "1":
                log.write(f"  accesses  {name} at {pin}  memory enables {value(model[f'macro{index}_enables'])}")
        for index, (label, _) in enumerate(support):
            log.write(f"  enable input  {label} = {value(model[f'support{index}'])}")

    if failed:
        log.write(f"COARSE-GATE FAIL  {failed} of {len(coarse)} coarse gates fail, {changing} let a flop or macro change "
                  f"while off, {from_ports} take an input port into the enable through logic alone"
                  + (f", {empty} clock nothing" if empty else ""))
    else:
        log.write(f"COARSE-GATE PASS  {len(coarse)} coarse gates, no flop or macro below them changes while they are off "
                  f"and no input port reaches their enables through logic alone ({flop_count} flops traced)")
    return failed


if __name__ == "__main__":
    sys.exit(main())
