"""The GDS layer check passes a block without TopMetal2 and fails one with a strap on it."""

import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as klayout_db

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_gds_layers.py"
LAYER_MAP = Path(os.environ.get("FLOW_HOME", "/missing")) / "platforms" / "ihp-sg13g2" / "sg13g2.map"
TOP_METAL1 = (126, 0)
TOP_METAL2_PIN = (134, 2)


def run_check(gds, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(gds), "--layer-map", str(LAYER_MAP), *options],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def write_block(path, with_top_metal2):
    layout = klayout_db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("candytuft_mf")
    top.shapes(layout.layer(*TOP_METAL1)).insert(klayout_db.Box(0, 0, 2200, 400000))

    # The TopMetal2 shape sits one level down, as it would in a macro.
    if with_top_metal2:
        child = layout.create_cell("chip_strap")
        child.shapes(layout.layer(*TOP_METAL2_PIN)).insert(klayout_db.Box(0, 0, 50000, 10000))
        top.insert(klayout_db.CellInstArray(child.cell_index(), klayout_db.Trans(0, 100000)))
    layout.write(str(path))
    return path


def test_clean_block_passes(tmp_path):
    code, output = run_check(write_block(tmp_path / "clean.gds", False))
    assert code == 0, output
    assert "GDS LAYERS PASS" in output
    assert re.search(r"^TopMetal2 \(GDS layer 134\): 0 shapes$", output, re.M)


def test_top_metal2_fails(tmp_path):
    code, output = run_check(write_block(tmp_path / "strap.gds", True))
    assert code == 1, output
    assert re.search(r"^FAIL  1 shapes on 134/2 \(TopMetal2 PIN,LEFPIN\)$", output, re.M), output


def test_missing_gds_cannot_run(tmp_path):
    code, output = run_check(tmp_path / "6_final.gds")
    assert code == 2, output
    assert "FAIL  GDS layer check cannot run: missing GDS" in output
