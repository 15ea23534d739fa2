"""The multiplier toggle check passes a clean trace and fails on a toggle or a bad line."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import multiplier_toggles  # noqa: E402

CASES = ROOT / "tests" / "cases" / "multiplier_toggles"


def run_check(vcd):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "multiplier_toggles.py"), "--vcd", str(vcd)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_clean_trace_passes():
    code, output = run_check(CASES / "clean.vcd")
    assert code == 0, output
    assert "PASS multiplier toggles" in output


def test_toggle_outside_valid_cycle_fails():
    code, output = run_check(CASES / "outside_toggle.vcd")
    assert code == 1
    assert "FAIL multiplier toggles: forward_butterfly: 1 operand toggle(s) outside valid cycles" in output


def test_unreadable_line_fails():
    code, output = run_check(CASES / "unreadable_line.vcd")
    assert code == 1
    assert "unreadable line" in output


def test_missing_dump_fails():
    code, output = run_check(CASES / "no_such.vcd")
    assert code == 1
    assert "is missing" in output


def test_every_multiplying_module_is_traced():
    found = multiplier_toggles.multiplier_modules(ROOT / "rtl")
    assert found == set(multiplier_toggles.MULTIPLIERS.values())
