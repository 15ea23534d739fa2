"""The coarse gate proof passes a complete enable and fails one with a term removed."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "coarse_gate_proof.py"
GOOD = ROOT / "tests" / "cases" / "coarse_gate_good"
BAD = ROOT / "tests" / "cases" / "coarse_gate_bad"
SOURCES = ["mf_clock_gate.sv", "mf_reset_sync.sv", "toy_unit.sv", "toy_top.sv"]
GATE = "u_unit.coarse_gate.gate"


# the toy enable takes the start port straight in, which the design rule forbids
def run_proof(tmp_path, case, *options, sources=SOURCES, allowed=("start",)):
    files = [str(case / name) for name in sources]
    command = [sys.executable, str(SCRIPT), "--files", *files, "--top", "toy_top", "--reset", "rst_n",
               "--build", str(tmp_path / "build"), "--log", str(tmp_path / "report.txt"),
               *(option for port in allowed for option in ("--allowed-input", port)), *options]
    result = subprocess.run(command, capture_output=True, text=True, check=False, cwd=ROOT, timeout=600)
    return result.returncode, result.stdout + result.stderr


def assert_term_missing(code, output):
    assert code == 1, output
    assert re.search(rf"^FAIL  {re.escape(GATE)}  flops 5 ", output, re.M), output
    assert re.search(r"^  changes  u_unit\.count  Q 3'h\w+  D 3'h\w+ direct$", output, re.M), output
    assert re.search(r"^  enable input  start = 1'h0$", output, re.M), output
    assert "COARSE-GATE FAIL  1 of 1 coarse gates" in output


def test_complete_enable_passes(tmp_path):
    code, output = run_proof(tmp_path, GOOD)
    assert code == 0, output
    assert re.search(rf"^PASS  {re.escape(GATE)}  flops 5 \(21 bits\), direct 3, behind fine gates 2, fine gates 2, "
                     r"macros 0$", output, re.M), output
    assert "COARSE-GATE PASS  1 coarse gates" in output
    report = (tmp_path / "report.txt").read_text()
    assert f"  {GATE}  flop u_unit.total  u_unit.load_gate.gate > u_unit.sum_gate.gate" in report


def test_missing_term_fails(tmp_path):
    assert_term_missing(*run_proof(tmp_path, BAD))


def test_patch_removes_term(tmp_path):
    assert_term_missing(*run_proof(tmp_path, GOOD, "--patch", str(BAD / "term_removed.diff")))


def test_patch_matches_bad_case(tmp_path):
    patched = tmp_path / "toy_unit.sv"
    subprocess.run(["patch", "--batch", "-o", str(patched), str(GOOD / "toy_unit.sv"), str(BAD / "term_removed.diff")],
                   capture_output=True, check=True)
    assert patched.read_text() == (BAD / "toy_unit.sv").read_text()


def test_macro_enabled_while_off_fails(tmp_path):
    code, output = run_proof(tmp_path, GOOD, "--blackbox", str(BAD / "toy_macro.sv"),
                             "--patch", str(BAD / "macro_enable_removed.diff"))
    assert code == 1, output
    assert re.search(rf"^FAIL  {re.escape(GATE)}  .*, macros 1$", output, re.M), output
    assert re.search(r"^  accesses  u_unit\.scratch_memory at A_CLK  memory enables 1'h1$", output, re.M), output
    assert not re.search(r"^  changes ", output, re.M), output

def test_patch_that_does_not_apply_fails(tmp_path):
    code, output = run_proof(tmp_path, BAD, "--patch", str(BAD / "term_removed.diff"))
    assert code == 1, output
    assert re.search(r"^COARSE-GATE FAIL  .*term_removed\.diff (does not apply|changes none)", output, re.M), output


def test_no_coarse_gate_fails(tmp_path):
    code, output = run_proof(tmp_path, GOOD, "--gate-name", "unit_gate")
    assert code == 1, output
    assert "COARSE-GATE FAIL  no coarse gate found" in output


def test_design_that_does_not_read_fails(tmp_path):
    code, output = run_proof(tmp_path, GOOD, sources=SOURCES[1:])
    assert code == 1, output
    assert "COARSE-GATE FAIL  the design does not read" in output
    assert "mf_clock_gate" in output


def test_premise_that_cannot_hold_fails(tmp_path):
    code, output = run_proof(tmp_path, GOOD, "--reset", "rst_n", "--reset", "scan_en")
    assert code == 1, output
    assert f"COARSE-GATE FAIL  the premise for {GATE} cannot hold" in output


def test_input_port_in_enable_fails(tmp_path):
    code, output = run_proof(tmp_path, GOOD, allowed=())
    assert code == 1, output
    assert re.search(rf"^FAIL  {re.escape(GATE)}  flops 5 ", output, re.M), output
    assert re.search(r"^  input port  start reaches GATE through logic alone$", output, re.M), output
    assert not re.search(r"^  changes ", output, re.M), output
    assert "COARSE-GATE FAIL  1 of 1 coarse gates fail, 0 let a flop or macro change while off, 1 take an input port" \
        in output


def test_allowed_input_that_is_no_port_fails(tmp_path):
    code, output = run_proof(tmp_path, GOOD, allowed=("start", "begin"))
    assert code == 1, output
    assert "COARSE-GATE FAIL  --allowed-input names begin, which is not an input port of toy_top" in output


def test_help():
    result = subprocess.run([sys.executable, str(SCRIPT), "--help"], capture_output=True, text=True, check=False)
    assert result.returncode == 0
    assert "--root" in result.stdout and "--patch" in result.stdout


# the design's own enables, with one term taken out
TERM_REMOVED = ROOT / "tests" / "cases" / "coarse_gate_term_removed"


def run_design_proof(tmp_path, patch=None):
    command = [sys.executable, str(SCRIPT), "--build", str(tmp_path / "build"), "--log", str(tmp_path / "report.txt")]
    if patch:
        command += ["--patch", str(patch if isinstance(patch, Path) else TERM_REMOVED / patch)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, cwd=ROOT, timeout=900)
    return result.returncode, result.stdout + result.stderr


def test_design_without_done_pulse_term_fails(tmp_path):
    code, output = run_design_proof(tmp_path, "forward_done_pulse.diff")
    assert code == 1, output
    assert re.search(r"^FAIL  u_forward_engine\.coarse_gate\.gate ", output, re.M), output
    assert re.search(r"^  changes  u_forward_engine\.product_done_valid ", output, re.M), output
    assert len(re.findall(r"^PASS  u_\w+\.coarse_gate\.gate ", output, re.M)) == 4, output


def test_design_without_partial_valid_term_fails(tmp_path):
    code, output = run_design_proof(tmp_path, "detector_partial_valid.diff")
    assert code == 1, output
    assert re.search(r"^FAIL  u_detector\.coarse_gate\.gate ", output, re.M), output
    assert len(re.findall(r"^PASS  u_\w+\.coarse_gate\.gate ", output, re.M)) == 4, output


def test_design_passes(tmp_path):
    code, output = run_design_proof(tmp_path)
    assert code == 0, output
    assert len(re.findall(r"^PASS  u_\w+\.coarse_gate\.gate ", output, re.M)) == 5, output
    assert re.search(r"^COARSE-GATE PASS  5 coarse gates, .* no input port reaches their enables", output, re.M), output


# the output stream's ready taken into the pairing enable
PORT_ENABLE = ROOT / "tests" / "cases" / "coarse_gate_port_enable" / "output_ready_enable.diff"


def test_design_with_port_in_enable_fails(tmp_path):
    code, output = run_design_proof(tmp_path, PORT_ENABLE)
    assert code == 1, output
    assert re.search(r"^FAIL  u_pairing\.coarse_gate\.gate ", output, re.M), output
    assert re.search(r"^  input port  m_axis_tready reaches GATE through logic alone$", output, re.M), output
    assert len(re.findall(r"^PASS  u_\w+\.coarse_gate\.gate ", output, re.M)) == 4, output
    assert "COARSE-GATE FAIL  1 of 5 coarse gates fail, 0 let a flop or macro change while off, 1 take an input port" \
        in output
