"""The four-state check fails when a control output keeps no reset."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "four_state_check.py"
LOST_RESET = ROOT / "tests" / "cases" / "four_state_lost_reset" / "mf_reg_cpu.sv"


def run_check(tmp_path, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--build", str(tmp_path / "build"), "--cycles", "300", *options],
                            capture_output=True, text=True, check=False, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_lost_reset_fails(tmp_path):
    code, output = run_check(tmp_path, "--replace", str(LOST_RESET))
    assert code == 1, output
    assert re.search(r"^UNKNOWN reg_ack at .* cpu_clk sample 1$", output, re.M), output
    assert re.search(r"^FAIL  \d+ unknown control samples from reset on: .*reg_ack", output, re.M), output


def test_reset_left_out_fails(tmp_path):
    code, output = run_check(tmp_path, "--leave-out", "rst_n")
    assert code == 1, output
    assert re.search(r"^FAIL  .*s_axis_tready, m_axis_tvalid", output, re.M), output


def test_unknown_replacement_cannot_run(tmp_path):
    stray = tmp_path / "mf_unknown_unit.sv"
    stray.write_text("module mf_unknown_unit; endmodule\n")
    code, output = run_check(tmp_path, "--replace", str(stray))
    assert code == 2, output
    assert "FAIL  four-state check cannot run" in output
