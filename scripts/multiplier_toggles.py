#!/usr/bin/env python3
"""Multiplier operands must not toggle in cycles without a valid operation."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Every multiplier the RTL contains, by the module that holds it. The names
# are the groups of the trace harness.
MULTIPLIERS = {
    "forward_butterfly": "mf_butterfly",
    "inverse_butterfly": "mf_butterfly",
    "detector_squares": "mf_detector",
    "pairing_doppler": "mf_pairing",
}

HARNESS = "tests/benches/multiplier_trace_tb.sv"
WORKLOAD_PLUSARGS = ["+test=workload", "+verilator+rand+reset+2", "+verilator+seed+11", "+period_ns=8.51"]
CELL_MODELS = ["sg13g2_stdcell.v", "sg13g2_udp.v"]


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL multiplier toggles: {message}")
    sys.exit(1)


# RTL scan

def multiplier_modules(rtl_dir):
    """Modules whose source multiplies two signals."""
    found = {}
    for path in sorted(Path(rtl_dir).glob("*.sv")):
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r'"[^"\n]*"', " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = text.replace("**", " ")
        module = None
        for line in text.splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
            if re.search(r"[\w\)\]]\s*\*\s*[\w\(]", line):
                found.setdefault(module, []).append(path.name)
    return set(found)


# VCD reading

def read_lines(path):
    with open(path, encoding="ascii", errors="replace") as stream:
        yield from enumerate(stream, start=1)


def read_header(lines):
    """Names of the top scope's variables, and every code in the dump."""
    names = {}
    codes = set()
    scopes = []
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "$enddefinitions":
            return names, codes
        if keyword == "$scope":
            scopes.append(words[2])
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            if len(words) < 6 or words[-1] != "$end":
                raise CheckError(f"line {number}: unreadable $var line: {line.strip()}")
            codes.add(words[3])
            if len(scopes) == 1:
                names[words[4]] = words[3]
        elif keyword in ("$version", "$date", "$comment", "$timescale"):
            while "$end" not in line:
                number, line = next(lines)
        else:
            raise CheckError(f"line {number}: unexpected header line: {line.strip()}")
    raise CheckError("the dump has no $enddefinitions")


def time_steps(lines, codes):
    time = None
    step = []
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        head = text[0]
        if head == "#":
            if time is not None:
                yield time, step
            try:
                time = int(text[1:])
            except ValueError:
                raise CheckError(f"line {number}: bad time stamp: {text}") from None
            step = []
            continue
        if head == "$":
            if text.split()[0] not in ("$dumpvars", "$dumpon", "$dumpoff", "$dumpall", "$end"):
                raise CheckError(f"line {number}: unexpected command: {text}")
            continue
        if time is None:
            raise CheckError(f"line {number}: value change before the first time stamp")
        if head in "01xzXZ" and text[1:] in codes:
            step.append((text[1:], text[0]))
        elif head in "bB":
            parts = text.split()
            if len(parts) != 2 or not re.fullmatch(r"[01xzXZ]+", parts[0][1:]) or parts[1] not in codes:
                raise CheckError(f"line {number}: bad vector change: {text}")
            step.append((parts[1], parts[0][1:]))
        else:
            raise CheckError(f"line {number}: unreadable line: {text}")
    if time is not None:
        yield time, step


# check

def count_toggles(vcd_path):
    lines = read_lines(vcd_path)
    names, codes = read_header(lines)

    for required in ("clock", "core_reset_n"):
        if required not in names:
            raise CheckError(f"{required} is not in the dump")
    groups = {}
    for name, code in names.items():
        if "__" not in name:
            continue
        multiplier, signal = name.split("__", 1)
        groups.setdefault(multiplier, {})[signal] = code
    for multiplier in MULTIPLIERS:
        if multiplier not in groups:
            raise CheckError(f"{multiplier} is not in the dump")
        if "valid" not in groups[multiplier]:
            raise CheckError(f"{multiplier} has no valid signal in the dump")
        if len(groups[multiplier]) < 2:
            raise CheckError(f"{multiplier} has no operand in the dump")
    extra = sorted(set(groups) - set(MULTIPLIERS))
    if extra:
        raise CheckError(f"the dump has multipliers the check does not know: {', '.join(extra)}")

    values = {}
    results = {}
    for multiplier, signals in groups.items():
        results[multiplier] = {
            "cycles": 0,
            "valid_cycles": 0,
            "toggles": 0,
            "outside": 0,
            "operands": {signal: 0 for signal in signals if signal != "valid"},
            "first_outside_ps": None,
        }
    clock_code = names["clock"]
    reset_code = names["core_reset_n"]
    counting = False
    cycle_valid = {}

    for time, step in time_steps(lines, codes):
        changed = set()
        for code, value in step:
            if values.get(code) != value:
                changed.add(code)
            values[code] = value
        rising = clock_code in changed and values[clock_code] == "1"
        if rising:
            counting = values.get(reset_code) == "1"
            for multiplier, signals in groups.items():
                cycle_valid[multiplier] = values.get(signals["valid"]) == "1"
                if counting:
                    results[multiplier]["cycles"] += 1
                    results[multiplier]["valid_cycles"] += cycle_valid[multiplier]
        if not counting:
            continue

        # An operand change belongs to the cycle whose edge it follows.
        for multiplier, signals in groups.items():
            result = results[multiplier]
            for signal, code in signals.items():
                if signal == "valid" or code not in changed:
                    continue
                result["toggles"] += 1
                if not cycle_valid[multiplier]:
                    result["outside"] += 1
                    result["operands"][signal] += 1
                    if result["first_outside_ps"] is None:
                        result["first_outside_ps"] = time
    return results


def report(results, rtl_modules):
    traced = set(MULTIPLIERS.values())
    untraced = sorted(module for module in rtl_modules if module not in traced)
    missing = sorted(module for module in traced if module not in rtl_modules)

    print(f"{'multiplier':<20} {'cycles':>9} {'valid':>9} {'toggles':>9} {'outside':>9}  operands toggled outside")
    failures = []
    for multiplier in MULTIPLIERS:
        result = results[multiplier]
        culprits = ", ".join(f"{name} {count}" for name, count in result["operands"].items() if count)
        print(f"{multiplier:<20} {result['cycles']:>9} {result['valid_cycles']:>9} "
              f"{result['toggles']:>9} {result['outside']:>9}  {culprits or '-'}")
        if result["cycles"] == 0:
            failures.append(f"{multiplier}: no cycle out of reset in the dump")
        elif result["valid_cycles"] == 0:
            failures.append(f"{multiplier}: never had a valid operation, so nothing was checked")
        if result["outside"]:
            first_ns = result["first_outside_ps"] / 1000.0
            failures.append(f"{multiplier}: {result['outside']} operand toggle(s) outside valid cycles, "
                            f"first at {first_ns:.3f} ns")
    for module in untraced:
        failures.append(f"{module} multiplies but none of its multipliers is traced")
    for module in missing:
        failures.append(f"{module} is traced but has no multiplier in the RTL")
    return failures


# simulation

def simulate(out_dir, threads):
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    cell_dir = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    design = json.loads((ROOT / "design.json").read_text())
    sources = list(design["files"])
    sources += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.sv"))
    sources += [str(cell_dir / name) for name in CELL_MODELS]
    sources += list(design["bench"]["files"]) + [HARNESS]
    for source in sources:
        if not (ROOT / source).exists():
            fail(f"{source} is missing")

    out_dir.mkdir(parents=True, exist_ok=True)
    build_log = out_dir / "build.log"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--trace", "--trace-depth", "1",
               "-Wno-fatal", "--top-module", "multiplier_trace_tb", "-Mdir", str(out_dir / "obj")] + sources
    with open(build_log, "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the harness did not build, see {build_log}")

    vcd_path = out_dir / "workload.vcd"
    run_log = out_dir / "workload.log"
    command = [str(out_dir / "obj/Vmultiplier_trace_tb")] + WORKLOAD_PLUSARGS + [f"+dump={vcd_path}"]
    with open(run_log, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    bench_lines = [line for line in run_log.read_text().splitlines() if line.startswith("BENCH ")]
    if result.returncode != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS":
        fail(f"the workload run did not pass, see {run_log}")
    return vcd_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", type=Path, help="check this dump instead of running the workload")
    parser.add_argument("--out", type=Path, default=ROOT / "build/multiplier_toggles")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    args = parser.parse_args()

    rtl_modules = multiplier_modules(args.rtl)
    if not rtl_modules:
        fail(f"no multiplier found in {args.rtl}")
    vcd_path = args.vcd if args.vcd else simulate(args.out, args.threads)
    if not vcd_path.is_file():
        fail(f"{vcd_path} is missing")
    print(f"dump {vcd_path}, cycles counted from the release of the core reset")
    try:
        results = count_toggles(vcd_path)
    except CheckError as error:
        fail(f"{vcd_path}: {error}")
    failures = report(results, rtl_modules)
    for failure in failures:
        print(f"FAIL multiplier toggles: {failure}")
    if failures:
        sys.exit(1)
    print("PASS multiplier toggles: no operand toggles outside valid cycles")


if __name__ == "__main__":
    main()
