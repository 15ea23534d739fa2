#!/usr/bin/env python3
"""Four-state simulation of the RTL through both resets, no control output unknown."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "benches" / "four_state_tb.sv"
CELL_DIR = Path("ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
CLOCK_GATE_CELL = "sg13g2_slgcp_1"
TIMEOUT_SECONDS = 1800


class CheckError(Exception):
    pass


def kit_cells(build):
    """The clock gate cell and the kit's UDPs, the only kit models the RTL needs."""
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    cells = Path(pdk_root) / CELL_DIR / "sg13g2_stdcell.v"
    udps = Path(pdk_root) / CELL_DIR / "sg13g2_udp.v"
    for path in (cells, udps):
        if not path.is_file():
            raise CheckError(f"missing kit model {path}")

    # Icarus stops at the edge-sensitive ifnone paths of other cells in the
    # kit file, so the one cell is cut out into the build folder.
    match = re.search(r"`celldefine\s*\n(?:(?!`celldefine).)*?^module " + CLOCK_GATE_CELL + r" .*?^`endcelldefine",
                      cells.read_text(), re.S | re.M)
    if not match:
        raise CheckError(f"{CLOCK_GATE_CELL} not found in {cells}")
    extract = build / f"{CLOCK_GATE_CELL}.v"
    extract.write_text("`timescale 1ns/10ps\n" + match.group(0) + "\n")
    return extract, udps


def elaborate(sources, models, cell, udps, build):
    """Plain Verilog of the RTL from the synthesis front end, macros and cells kept as black boxes.

    Icarus 13 cannot read several forms that the RTL uses (enum values out of a
    ternary, variable selects of packed arrays in loops), so read_slang
    elaborates the design and Icarus simulates its output.
    """
    output = build / "candytuft_mf_elaborated.v"
    blackboxes = [f"--blackboxed-module {path.stem}" for path in models] + [f"--blackboxed-module {cell.stem}"]
    script = build / "elaborate.ys"
    script.write_text(
        f"read_slang --top candytuft_mf --ignore-assertions {' '.join(blackboxes)} "
        f"{' '.join(str(path) for path in [*sources, *models, cell, udps])}\n"
        "hierarchy -check -top candytuft_mf\n"
        "proc\n"
        "bwmuxmap\n"
        "opt_clean\n"
        f"write_verilog -noattr {output}\n")
    result = run(["yosys", "-q", "-l", str(build / "elaborate.log"), "-s", str(script)], build / "elaborate.out")
    if result.returncode != 0 or not output.is_file():
        raise CheckError(f"yosys could not elaborate the RTL, see {build / 'elaborate.log'}")
    return output


def design_files(design, replacements):
    data = json.loads(design.read_text())
    files = [ROOT / name for name in data["files"]]
    by_name = {path.name: path for path in files}
    for replacement in replacements:
        path = Path(replacement).resolve()
        if path.name not in by_name:
            raise CheckError(f"{path.name} is not a file of {design.name}")
        by_name[path.name] = path
    missing = [str(path) for path in by_name.values() if not path.is_file()]
    if missing:
        raise CheckError(f"missing RTL file {missing[0]}")
    return list(by_name.values())


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_SECONDS, check=False, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {TIMEOUT_SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "four_state")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE instead of the RTL file of the same name")
    parser.add_argument("--leave-out", choices=["rst_n", "cpu_rst_n"], help="never assert this reset")
    parser.add_argument("--cycles", type=int, default=800, help="clk cycles after each reset")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        if args.build.exists():
            shutil.rmtree(args.build)
        args.build.mkdir(parents=True)
        sources = design_files(args.design, args.replace)
        models = sorted((ROOT / "tb" / "models").glob("*.sv"))
        if not models:
            raise CheckError("no macro models in tb/models")
        cell, udps = kit_cells(args.build)

        # build
        elaborated = elaborate(sources, models, cell, udps, args.build)
        image = args.build / "four_state.vvp"
        command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image),
                   str(BENCH), str(elaborated), *map(str, models), str(cell), str(udps)]
        result = run(command, args.build / "build.log")
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            raise CheckError(f"iverilog failed, see {args.build / 'build.log'}")

        # simulation
        command = ["vvp", "-n", str(image), f"+cycles={args.cycles}", f"+seed={args.seed}"]
        if args.leave_out:
            command.append(f"+leave_out={args.leave_out}")
        result = run(command, args.build / "sim.log")
        output = result.stdout + result.stderr
        figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", output, re.M))
        expected = ["four_state_clk_samples", "four_state_cpu_clk_samples", "four_state_unknown_samples"]
        if result.returncode != 0 or "FOUR-STATE DONE" not in output or any(name not in figures for name in expected):
            print(output[-3000:])
            raise CheckError(f"the simulation did not finish, see {args.build / 'sim.log'}")
    except CheckError as error:
        print(f"FAIL  four-state check cannot run: {error}")
        return 2

    for line in re.findall(r"^UNKNOWN.*$", output, re.M):
        print(line)
    for name, value in figures.items():
        print(f"{name} {value}")
    clk_samples = int(figures["four_state_clk_samples"])
    cpu_samples = int(figures["four_state_cpu_clk_samples"])
    unknowns = int(figures["four_state_unknown_samples"])
    if clk_samples < 3 * args.cycles or cpu_samples == 0:
        print(f"FAIL  only {clk_samples} clk and {cpu_samples} cpu_clk samples were checked")
        return 1
    if unknowns:
        names = re.findall(r"^UNKNOWN_SAMPLES (\S+)", output, re.M)
        print(f"FAIL  {unknowns} unknown control samples from reset on: {', '.join(names)}")
        return 1
    print(f"FOUR-STATE PASS  no unknown control output in {clk_samples} clk and {cpu_samples} cpu_clk samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
