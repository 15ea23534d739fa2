"""The closed-gate assertions stop the bench when a term is missing from a coarse enable."""

import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
DESIGN = json.loads((ROOT / "design.json").read_text())
PATCH = ROOT / "tests" / "cases" / "coarse_gate_term_removed" / "forward_done_pulse.diff"
CELL_MODELS = ["sg13g2_stdcell.v", "sg13g2_udp.v"]
RUN = "+test=edges"
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 120


def plusargs():
    entries = [entry.split() for entry in DESIGN["bench"]["plusargs"] if entry.split()[0] == RUN]
    assert len(entries) == 1, f"design.json has {len(entries)} bench runs starting with {RUN}"
    return entries[0] + [f"+period_ns={DESIGN['clocks'][0]['period_ns']}"]


def copy_rtl(target, patch=None):
    for name in DESIGN["files"]:
        copy = target / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy)
    if patch:
        subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(target),
                        "-i", str(patch)], capture_output=True, text=True, check=True)
        assert not list(target.rglob("*.rej")), f"{patch} does not apply"


def verilator_command(source, obj):
    pdk_root = os.environ.get("PDK_ROOT")
    assert pdk_root, "PDK_ROOT is not set"
    cells = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    bench = DESIGN["bench"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-DFUNCTIONAL", "-j", "1",
               "--top-module", bench["top"], "-Mdir", str(obj)]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    command += [f"-D{define}" for define in [*DESIGN.get("defines", []), *bench.get("defines", [])]]
    command += [f"-I{source / inc}" for inc in DESIGN.get("inc", [])]
    command += [f"-I{ROOT / inc}" for inc in bench.get("inc", [])]
    command += [str(source / name) for name in DESIGN["files"]]
    command += [str(path) for path in sorted((ROOT / "tb" / "models").glob("*.sv"))]
    command += [str(cells / name) for name in CELL_MODELS]
    command += [str(ROOT / name) for name in bench["files"]]
    missing = [name for name in command if name.startswith("/") and not Path(name).exists() and name != str(obj)]
    assert not missing, f"missing {missing[0]}"
    return command


@pytest.fixture(scope="module")
def benches(tmp_path_factory):
    assert shutil.which("verilator"), "verilator not found"
    folder = tmp_path_factory.mktemp("coarse_gate_assertion")
    jobs = {}

    # both builds at once, one make job each
    for name, patch in (("patched", PATCH), ("original", None)):
        source = folder / name / "src"
        copy_rtl(source, patch)
        log = open(folder / name / "build.log", "w")
        process = subprocess.Popen(verilator_command(source, folder / name / "obj"), stdout=log,
                                   stderr=subprocess.STDOUT, cwd=folder / name)
        jobs[name] = (process, log, source)

    binaries = {}
    for name, (process, log, source) in jobs.items():
        try:
            code = process.wait(timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "timed out"
        log.close()
        binary = folder / name / "obj" / f"V{DESIGN['bench']['top']}"
        assert code == 0 and binary.is_file(), \
            f"the {name} bench did not build ({code}), see {folder / name / 'build.log'}"
        binaries[name] = (binary, source)
    return binaries


def run_bench(binary):
    result = subprocess.run([str(binary), *plusargs()], capture_output=True, text=True, check=False, cwd=ROOT,
                            timeout=RUN_TIMEOUT)
    return result.returncode, result.stdout + result.stderr


def closed_gate_assertion_line(path):
    lines = path.read_text().splitlines()
    found = [number + 1 for number, line in enumerate(lines[:-1])
             if line.strip().startswith("assert property") and "!coarse_enable && !test_enable" in lines[number + 1]]
    assert len(found) == 1, f"{path} has {len(found)} closed-gate assertions"
    return found[0]


def test_missing_term_trips_assertion(benches):
    binary, source = benches["patched"]
    line = closed_gate_assertion_line(source / "rtl" / "mf_forward_engine.sv")
    code, output = run_bench(binary)
    assert code != 0, output
    assert re.search(rf"%Error: mf_forward_engine\.sv:{line}: Assertion failed in \S+\.u_forward_engine\b", output), \
        output
    assert "BENCH PASS" not in output, output


def test_original_passes(benches):
    binary, _ = benches["original"]
    code, output = run_bench(binary)
    assert code == 0, output
    assert "Assertion failed" not in output and "%Error" not in output and "BENCH FAIL" not in output, output
    verdicts = [line for line in output.splitlines() if line.startswith("BENCH ")]
    assert verdicts and verdicts[-1] == "BENCH PASS", output
