"""The power ratio stage fails reports over target and reports it cannot read."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run_ratio(folder):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "power_ratio.py"), "--reports", str(folder)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_ratios_over_target_fail():
    code, output = run_ratio(CASES / "power_ratio")
    assert code == 1, output
    assert "FIGURE power_idle_over_full 0.200" in output
    assert "FIGURE power_quarter_over_full 0.450" in output
    assert "FAIL power ratio: idle standard-cell power is 0.200 of full load, target 0.15" in output
    assert "FAIL power ratio: quarter standard-cell power is 0.450 of full load, target 0.40" in output


def test_report_without_total_fails():
    code, output = run_ratio(CASES / "power_ratio_truncated")
    assert code == 1
    assert "no Total line" in output


def test_missing_reports_fail(tmp_path):
    code, output = run_ratio(tmp_path)
    assert code == 1
    assert "is missing" in output
