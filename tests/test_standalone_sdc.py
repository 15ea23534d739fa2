"""Every line of both modes' SDCs passes the views' standalone-SDC writer, each port delay comes out as a figure
from the clock source, and the writer refuses the lines in tests/cases/standalone_sdc/bad_lines.tsv."""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
WRITER = ROOT / "flow" / "scripts" / "standalone_sdc.tcl"
DRIVER = ROOT / "tests" / "standalone_sdc_driver.tcl"
SDCS = [ROOT / "flow" / "constraints" / f"candytuft_mf_{mode}.sdc" for mode in ("func", "shift")]
BAD = ROOT / "tests" / "cases" / "standalone_sdc" / "bad_lines.tsv"
EARLY, LATE = 1.0, 1.5
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$")


def tclsh():
    path = shutil.which("tclsh")
    if path is None:
        pytest.fail("tclsh is missing: the standalone-SDC writer cannot be run")
    return path


def write(sdc):
    result = subprocess.run([tclsh(), str(DRIVER), str(WRITER), str(sdc)], capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("sdc", SDCS, ids=lambda path: path.stem)
def test_every_line_converts(sdc):
    code, output = write(sdc)
    assert code == 0, output
    source = sdc.read_text().splitlines()[1:]
    references = dict(re.findall(r"^set (\w+) \[at_mean_arrival (\w+)\]$", sdc.read_text(), re.M))
    expected = []
    for line in source:
        if "{*}$" in line or "set_input_delay" in line or "set_output_delay" in line:
            match = DELAY.match(line)
            assert match, f"port delay not in the converted form: {line}"
            command, variable, side, budget, objects = match.groups()
            arrival = LATE if side == "max" else EARLY
            figure = float(budget) + arrival if command == "set_input_delay" else float(budget) - arrival
            expected.append(f"{command} -clock {references[variable]} -{side} {figure:.4f} {objects}")
    lines = output.splitlines()
    assert expected, "no port delays found"
    assert [line for line in lines if line.startswith(("set_input_delay", "set_output_delay"))] == expected
    assert not [line for line in lines if "{*}$" in line or "at_mean_arrival" in line or "/opt/signoff" in line]
    assert "set_propagated_clock [all_clocks]" in lines


def test_reset_delays_on_both_sides():
    # The resets' delays count from the mean clock arrival on both sides (the
    # flow repairs their shift hold from the -min figure).
    code, output = write(SDCS[0])
    assert code == 0, output
    for port, clock in (("rst_n", "clk"), ("cpu_rst_n", "cpu_clk")):
        for side, figure in (("max", LATE), ("min", EARLY)):
            assert f"set_input_delay -clock {clock} -{side} {figure:.4f} [get_ports {port}]" in output.splitlines()


def bad_lines():
    rows = []
    for line in BAD.read_text().splitlines():
        if line.startswith("#"):
            continue
        text, message = line.split("\t")
        rows.append((text, message))
    assert rows
    return rows


@pytest.mark.parametrize("text,message", bad_lines())
def test_bad_line_refused(tmp_path, text, message):
    source = SDCS[0].read_text().splitlines()
    anchor = source.index("set cpu_clock [at_mean_arrival cpu_clk]")
    sdc = tmp_path / "bad.sdc"
    sdc.write_text("\n".join(source[: anchor + 1] + [text] + source[anchor + 1:]) + "\n")
    code, output = write(sdc)
    assert code == 1, output
    assert f"ERROR: {sdc}: {message}: {text}" in output
