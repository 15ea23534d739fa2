"""The grid current check holds segments and vias to the LEF limits and fails an overloaded strap."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_grid_current.py"
BAD = ROOT / "tests" / "cases" / "grid_current_bad"


def run_check(ir, grid):
    result = subprocess.run([sys.executable, str(SCRIPT), "--ir", str(ir), "--grid", str(grid)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_overloaded_strap_fails():
    code, output = run_check(BAD, BAD / "grid.tsv")
    assert code == 1, output
    assert re.search(r"^FAIL  VDD TopMetal1 worst  121\.21% of limit, 40 mA of 33 mA", output, re.M), output
    assert re.search(r"^      VDD TopVia1   worst   71\.43% of limit, 2 mA of 2\.8 mA .* 2 cuts$", output, re.M), output
    assert "grid_current_worst_pct 121.21" in output


def test_strap_within_limit_passes(tmp_path):
    for name in ("VDD.current.csv", "VSS.current.csv"):
        (tmp_path / name).write_text((BAD / name).read_text().replace("4.000e-02", "3.000e-02"))
    code, output = run_check(tmp_path, BAD / "grid.tsv")
    assert code == 0, output
    assert "GRID CURRENT PASS" in output


def test_via_off_the_grid_fails(tmp_path):
    for name in ("VDD.current.csv", "VSS.current.csv"):
        shutil.copy(BAD / name, tmp_path / name)
    with open(tmp_path / "VSS.current.csv", "a") as stream:
        stream.write("Metal4,70.0000,30.0000,Metal5,70.0000,30.0000,5.000e-03\n")
    code, output = run_check(tmp_path, BAD / "grid.tsv")
    assert code == 1, output
    assert re.search(r"^FAIL  VSS: 1 rows match no grid shape or LEF limit, first VSS\.current\.csv:5 via Metal4 to Metal5", output, re.M), output


def test_missing_current_file_cannot_run(tmp_path):
    shutil.copy(BAD / "VDD.current.csv", tmp_path)
    code, output = run_check(tmp_path, BAD / "grid.tsv")
    assert code == 2, output
    assert "FAIL  grid current check cannot run: missing" in output
