#!/usr/bin/env python3
"""Clock trunk power by unit, and the idle and quarter-load ratios with a coarse gate per large unit."""

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_ratio  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PERIOD_PS = 8510

# One coarse gate for each group, pairing and the output slice sharing one.
# Every other unit stays on the always-on trunk.
COARSE = {
    "forward": ["u_forward_engine"],
    "inverse": ["u_inverse_engine"],
    "detector": ["u_detector"],
    "pairing": ["u_pairing", "u_output_slice"],
    "loader": ["u_loader"],
}
GROUP_OF = {unit: group for group, units in COARSE.items() for unit in units}


def fail(message):
    print(f"FAIL trunk split: {message}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=3600, **options)
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} stopped with exit code {result.returncode}, see {log}")


# activity

def replay(name, power_dir, out_dir):
    """Repeats the power check's replay of one window, with its seed, to get its dump back."""
    record_log = power_dir / f"{name}_record.log"
    if not record_log.is_file():
        fail(f"{record_log} is missing")
    window = re.search(r"^WINDOW (\d+) (\d+) ps$", record_log.read_text(), flags=re.M)
    if not window:
        fail(f"{record_log} gives no window")
    start, end = int(window.group(1)), int(window.group(2))
    seed = [option for option in power_ratio.RUNS[name] if option.startswith("+verilator+seed+")]
    dump = out_dir / f"{name}.vcd"
    log = out_dir / f"{name}_replay.log"
    run([str(power_dir / "replay/Vnetlist_replay_tb"), "+verilator+rand+reset+2"] + seed
        + [f"+record={power_dir / f'{name}.ports'}", f"+dump={dump}",
           f"+window_start_ps={start}", f"+window_end_ps={end}"], log, cwd=ROOT)
    power_ratio.read_replay(log)
    return dump, start, end


def open_cycles(dump, nets, start, end):
    """Clock cycles of the window in which each net rises, as sets of cycle numbers."""
    wanted = {net.replace("\\", ""): net for net in nets}
    codes = {}
    depth = 0
    with open(dump) as stream:
        for line in stream:
            line = line.lstrip()
            if line.startswith("$scope"):
                depth += 1
            elif line.startswith("$upscope"):
                depth -= 1
            elif line.startswith("$var") and depth == 2:
                fields = line.split()
                if fields[4] in wanted:
                    codes.setdefault(fields[3], []).append(wanted[fields[4]])
            elif line.startswith("$enddefinitions"):
                break
        missing = set(wanted.values()) - {net for names in codes.values() for net in names}
        if missing:
            fail(f"{dump}: {len(missing)} gated clock net(s) not in the dump, e.g. {sorted(missing)[0]}")
        cycles = {net: set() for net in nets}
        value = {}
        time = 0
        for line in stream:
            head = line[0]
            if head == "#":
                time = int(line[1:])
            elif head in "01xz" and line[1:-1] in codes:
                code = line[1:-1]
                if head == "1" and value.get(code) == "0" and start <= time < end:
                    for net in codes[code]:
                        cycles[net].add((time - start) // PERIOD_PS)
                value[code] = head
    return cycles


# power

def measure(name, odb, spef, dump, out_dir, threads):
    environment = dict(os.environ)
    environment.update({
        "POWER_ODB": str(odb),
        "POWER_SDC": str(ROOT / "flow/constraints/candytuft_mf_func.sdc"),
        "POWER_SCOPE": "netlist_replay_tb/netlist",
        "POWER_VCD": str(dump),
    })
    if spef:
        environment["POWER_SPEF"] = str(spef)
    report = out_dir / f"{name}.txt"
    run(["openroad", "-no_init", "-threads", str(threads), "-exit", str(ROOT / "scripts/trunk_split.tcl")],
        report, env=environment, cwd=ROOT)
    return report


def read_split(report):
    text = report.read_text()
    if "TRUNK-SPLIT END" not in text or "TRUNK-SPLIT ERROR" in text:
        fail(f"{report} is incomplete")
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, flags=re.M)
    groups = {match.group(1): float(match.group(2)) for match in
              re.finditer(r"^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, flags=re.M)}
    units = {}
    for match in re.finditer(r"^split (\S+)\s+(.*)$", text, flags=re.M):
        fields = match.group(2).split()
        if len(fields) != 9:
            fail(f"{report}: unparsed line: {match.group(0)}")
        units[match.group(1)] = {
            "trunk": float(fields[0]), "trunk_cells": int(fields[1]), "by_sinks": float(fields[2]),
            "gates": float(fields[3]), "gate_count": int(fields[4]),
            "flops": float(fields[5]), "flop_count": int(fields[6]),
            "combinational": float(fields[7]), "sequential": float(fields[8]),
        }
    gates = {}
    for match in re.finditer(r"^gate (\S+) sg13g2_slgcp_1 (\S+) (\S+) (\S+) (\S+) (\S+)$", text, flags=re.M):
        gates[match.group(1)] = {"internal": 1e3 * float(match.group(2)), "leakage": 1e3 * float(match.group(4)),
                                 "total": 1e3 * float(match.group(5)), "net": match.group(6)}
    trunk = []
    for match in re.finditer(r"^trunk (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (.*)$", text, flags=re.M):
        sinks = {}
        for sink in re.finditer(r"\{(\S+) (gate|flop|sram)\} (\d+)", match.group(7)):
            sinks[sink.group(1)] = sinks.get(sink.group(1), 0) + int(sink.group(3))
        if not sinks:
            fail(f"{report}: trunk cell {match.group(1)} has no sinks")
        trunk.append((1e3 * float(match.group(6)), sinks))
    if not total or not units or not gates or not trunk or len(groups) != 3:
        fail(f"{report}: no power table, unit table, trunk or gate records")
    return 1e3 * float(total.group(1)), {key: 1e3 * value for key, value in groups.items()}, units, gates, trunk


def unit_of(name):
    return re.split(r"[/.]", name, maxsplit=1)[0] if re.search(r"[/.]", name) else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, default=ROOT / "build/candytuft_mf/6_final.odb")
    parser.add_argument("--spef", type=Path, help="parasitics; without them they are estimated from placement")
    parser.add_argument("--power", type=Path, default=ROOT / "build/power",
                        help="folder of the power-ratio run on this database")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--keep-dumps", action="store_true")
    parser.add_argument("--reports", action="store_true",
                        help="only print the table and estimate from the windows.json of an earlier run in --out")
    args = parser.parse_args()

    if args.reports:
        if not (args.out / "windows.json").is_file():
            fail(f"{args.out / 'windows.json'} is missing")
        windows = json.loads((args.out / "windows.json").read_text())
        report_table(windows["idle"])
        predict(windows)
        return

    for path in (args.odb, args.spef, args.power / "replay/Vnetlist_replay_tb"):
        if path and not path.is_file():
            fail(f"{path} is missing")
    args.out.mkdir(parents=True, exist_ok=True)

    windows = {}
    for name in ("idle", "quarter", "full"):
        dump, start, end = replay(name, args.power.resolve(), args.out.resolve())
        report = measure(name, args.odb.resolve(), args.spef.resolve() if args.spef else None, dump,
                         args.out.resolve(), args.threads)
        total, groups, units, gates, trunk = read_split(report)

        # The dump must be the one the power check measured.
        checked, _, _ = power_ratio.read_report(args.power / f"{name}.rpt")
        check_total = float(re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)",
                                      (args.power / f"{name}.rpt").read_text(), flags=re.M).group(1))
        if abs(1e3 * check_total - total) > 1e-6 * total:
            fail(f"{name}: total {total:.6f} mW here against {1e3 * check_total:.6f} mW in the power check")
        for group in ("Sequential", "Combinational"):
            key = "sequential" if group == "Sequential" else "combinational"
            if abs(sum(unit[key] for unit in units.values()) - groups[group]) > 1e-4 + 1e-4 * groups[group]:
                fail(f"{name}: the units' {key} power does not add up to the report's {group} group")

        cycles = round((end - start) / PERIOD_PS)
        opened = open_cycles(dump, [gate["net"] for gate in gates.values()], start, end)
        for gate in gates.values():
            gate["open"] = len(opened[gate["net"]]) / cycles
        busy = {}
        for group, members in COARSE.items():
            union = set()
            for gate in gates:
                if unit_of(gate) in members:
                    union |= opened[gates[gate]["net"]]
            busy[group] = len(union) / cycles
        windows[name] = {"total": total, "cells": checked * 1e3, "units": units, "gates": gates, "trunk": trunk,
                         "busy": busy}
        if not args.keep_dumps:
            dump.unlink()

    (args.out / "windows.json").write_text(json.dumps(windows))
    report_table(windows["idle"])
    predict(windows)


def report_table(idle):
    units = idle["units"]
    print("Idle window, mW. Trunk cells go to a unit when every clock sink below them is in it, else to shared;")
    print("the by-sinks column splits every trunk cell by the number of sinks each unit has below it.")
    print(f"{'unit':<18} {'trunk':>7} {'cells':>5} {'by sinks':>8} {'gates':>7} {'count':>5} "
          f"{'flops':>7} {'count':>5} {'comb':>7} {'seq':>7}")
    for name, unit in sorted(units.items(), key=lambda item: (item[0] == "shared", item[0])):
        print(f"{name:<18} {unit['trunk']:>7.4f} {unit['trunk_cells']:>5} {unit['by_sinks']:>8.4f} "
              f"{unit['gates']:>7.4f} {unit['gate_count']:>5} {unit['flops']:>7.4f} {unit['flop_count']:>5} "
              f"{unit['combinational']:>7.4f} {unit['sequential']:>7.4f}")
    totals = {key: sum(unit[key] for unit in units.values())
              for key in ("trunk", "trunk_cells", "by_sinks", "gates", "gate_count", "flops", "flop_count",
                          "combinational", "sequential")}
    print(f"{'total':<18} {totals['trunk']:>7.4f} {totals['trunk_cells']:>5} {totals['by_sinks']:>8.4f} "
          f"{totals['gates']:>7.4f} {totals['gate_count']:>5} {totals['flops']:>7.4f} {totals['flop_count']:>5} "
          f"{totals['combinational']:>7.4f} {totals['sequential']:>7.4f}")


def trunk_below(cells, bound):
    """Trunk power that would move below each coarse gate."""
    below = dict.fromkeys(COARSE, 0.0)
    for power, sinks in cells:
        groups = {}
        for unit, count in sinks.items():
            group = GROUP_OF.get(unit, "always on")
            groups[group] = groups.get(group, 0) + count
        if len(groups) == 1 and "always on" not in groups:
            below[next(iter(groups))] += power
        elif bound == "by sinks":
            for group, count in groups.items():
                if group != "always on":
                    below[group] += power * count / sum(groups.values())
    return below


def predict(windows):
    idle_gates = windows["idle"]["gates"]
    fine = [gate for gate in idle_gates.values() if gate["open"] == 0.0]
    if not fine:
        fail("no fine gate stays closed through the idle window")
    closed = statistics.median(gate["total"] for gate in fine)
    # A gate's own power grows with the share of cycles it is open. The line
    # through the fine gates of the full-load window gives an open one.
    full_gates = list(windows["full"]["gates"].values())
    if len({gate["open"] for gate in full_gates}) < 2:
        fail("the fine gates of the full-load window are all open for the same share of cycles")
    slope, intercept = statistics.linear_regression([gate["open"] for gate in full_gates],
                                                    [gate["internal"] + gate["leakage"] for gate in full_gates])
    opened = intercept + slope
    widest = max(gate["open"] for gate in full_gates)

    print()
    print(f"Coarse gate, from the fine gates: {closed:.4f} mW closed (median of {len(fine)} gates closed "
          f"through idle), {opened:.4f} mW open (internal and leakage, line through the {len(full_gates)} fine "
          f"gates of the full-load window, open at most {widest:.3f} of its cycles).")
    print(f"{'group':<10} " + " ".join(f"{name + ' busy':>13}" for name in windows))
    for group in COARSE:
        print(f"{group:<10} " + " ".join(f"{windows[name]['busy'][group]:>13.3f}" for name in windows))

    # Below a closed coarse gate the unit trunk, the fine gates' clock pins
    # and the control flops stop. Their idle power is taken as the clocked
    # cost, since nothing else toggles in idle.
    idle_units = windows["idle"]["units"]
    idle_trunk = sum(unit["trunk"] for unit in idle_units.values())
    print()
    for bound in ("shared on", "by sinks"):
        below = trunk_below(windows["idle"]["trunk"], bound)
        print(f"Idle trunk {idle_trunk:.4f} mW, of which {idle_trunk - sum(below.values()):.4f} mW stays always on "
              f"({bound}); below the coarse gates: " + ", ".join(f"{group} {below[group]:.4f}" for group in COARSE))
    # Three cases: shared trunk cells stay on; they are split by sinks; they
    # stay on and the loaded windows keep every unit clocked throughout.
    cases = {"shared on": ("shared on", False), "by sinks": ("by sinks", False),
             "units always busy": ("shared on", True)}
    results = {}
    for case, (bound, always_busy) in cases.items():
        results[case] = {}
        for name, window in windows.items():
            power = window["cells"]
            below = trunk_below(window["trunk"], bound)
            for group, members in COARSE.items():
                busy = 1.0 if always_busy and name != "idle" else window["busy"][group]
                clocked = sum(idle_units.get(unit, {}).get(key, 0.0) for unit in members for key in ("gates", "flops"))
                power -= (1.0 - busy) * (below[group] + clocked)
                power += closed + (opened - closed) * busy
            results[case][name] = power
    print()
    print(f"{'window':<8} {'now mW':>8} {'ratio':>6}" + "".join(f"   {case:>24}" for case in cases))
    full_now = windows["full"]["cells"]
    for name, window in windows.items():
        now = window["cells"]
        line = f"{name:<8} {now:>8.3f} {now / full_now:>6.3f}"
        for case in cases:
            planned = results[case][name]
            line += f"   {planned:>12.3f} mW {planned / results[case]['full']:>6.3f}"
        print(line)


if __name__ == "__main__":
    main()
