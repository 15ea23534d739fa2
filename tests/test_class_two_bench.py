"""The main testbench's overflow run on the class 2 blocks fails when the class tracker never records class 2."""

import json
import os
import re
import shutil
import subprocess
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
DESIGN = json.loads((ROOT / "design.json").read_text())
CONFIG = tomllib.loads((ROOT / "signoff" / "candytuft_mf.toml").read_text())
BENCH_TOP = DESIGN["bench"]["top"]
CASE = "class_two"
PATCH = ROOT / "tests" / "cases" / "class_two_lost" / "half_seen_and.diff"
CELL_MODELS = ["sg13g2_stdcell.v", "sg13g2_udp.v"]
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 120


def bench_entry():
    entries = [entry for entry in CONFIG.get("extra_bench", [])
               if entry["top"] == BENCH_TOP and any(f"+case={CASE}" in run.split() for run in entry["plusargs"])]
    assert len(entries) == 1, f"the sign-off configuration has {len(entries)} extra benches of {BENCH_TOP} on {CASE}"
    assert entries[0]["files"] == DESIGN["bench"]["files"], "the extra bench is not the main testbench"
    return entries[0]


def plusargs():
    runs = bench_entry()["plusargs"]
    assert len(runs) == 1, f"the {CASE} bench has {len(runs)} runs, the test expects one"
    return runs[0].split() + [f"+period_ns={DESIGN['clocks'][0]['period_ns']}"]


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
    bench = bench_entry()
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-DFUNCTIONAL", "-j", "1",
               "--top-module", BENCH_TOP, "-Mdir", str(obj)]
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
    assert shutil.which("patch"), "patch not found"
    folder = tmp_path_factory.mktemp("class_two_bench")
    jobs = {}

    # both builds at once, one make job each
    for name, patch in (("patched", PATCH), ("original", None)):
        source = folder / name / "src"
        copy_rtl(source, patch)
        log = open(folder / name / "build.log", "w")
        process = subprocess.Popen(verilator_command(source, folder / name / "obj"), stdout=log,
                                   stderr=subprocess.STDOUT, cwd=folder / name)
        jobs[name] = (process, log)

    binaries = {}
    for name, (process, log) in jobs.items():
        try:
            code = process.wait(timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "timed out"
        log.close()
        binary = folder / name / "obj" / f"V{BENCH_TOP}"
        assert code == 0 and binary.is_file(), \
            f"the {name} bench did not build ({code}), see {folder / name / 'build.log'}"
        binaries[name] = binary
    return binaries


def run_bench(binary):
    result = subprocess.run([str(binary), *plusargs()], capture_output=True, text=True, check=False, cwd=ROOT,
                            timeout=RUN_TIMEOUT)
    return result.returncode, result.stdout + result.stderr


def verdicts(output):
    return [line for line in output.splitlines() if line.startswith("BENCH ")]


def test_patch_changes_only_half_seen():
    text = PATCH.read_text()
    removed = [line for line in text.splitlines() if line.startswith("-") and not line.startswith("---")]
    added = [line for line in text.splitlines() if line.startswith("+") and not line.startswith("+++")]
    assert removed == ["-      half_seen_next    = half_seen | (|over_half);"], text
    assert added == ["+      half_seen_next    = half_seen & (|over_half);"], text


# Without class 2 the next pass shifts by 1, and the peak of the sweep after
# the class 2 pass falls below its threshold in the second block of each
# beam, so reports 3, 4 and 5 are empty beats where a pair is expected.
def test_class_two_lost_fails(benches):
    code, output = run_bench(benches["patched"])
    lines = verdicts(output)
    assert lines and lines[-1].startswith("BENCH FAIL"), output
    failed = re.findall(r"^BENCH FAIL \[overflow\] cycle \d+: report (\d+) beat 0", output, re.M)
    assert sorted(set(failed)) == ["3", "4", "5"], output


def test_original_passes(benches):
    code, output = run_bench(benches["original"])
    assert code == 0, output
    assert "Assertion failed" not in output and "%Error" not in output and "BENCH FAIL" not in output, output
    lines = verdicts(output)
    assert lines and lines[-1] == "BENCH PASS", output
