"""The used-spare list check on the committed cases."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def check(path):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_eco_spares.py"),
         "--spares", str(ROOT / "flow" / "dronero_ore" / "spares.csv"), str(path)],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_good_list_passes():
    status, output = check(CASES / "eco_spares_good.csv")
    assert status == 0, output
    assert "cluster 07: 2 used (NAND2 1, NOR2 1)" in output
    assert "cluster 12: 1 used (SDFH 1)" in output
    assert "eco spares: 3 used in 2 clusters" in output


@pytest.mark.parametrize("case, line", [
    ("eco_spares_wrong_function.csv",
     "FAIL: line 6: gate read_high_zero is NOR2 but spare_07_nand2_2 is NAND2 (NAND2x1_ASAP7_75t_R)"),
    ("eco_spares_twice.csv", "FAIL: spare_07_nand2_1 serves 2 gates: read_id, read_hold"),
])
def test_bad_list_fails(case, line):
    status, output = check(CASES / case)
    assert status == 1, output
    assert line in output


def test_missing_pin_fails(tmp_path):
    lines = (CASES / "eco_spares_good.csv").read_text().splitlines()
    path = tmp_path / "no_qn.csv"
    path.write_text("\n".join(line for line in lines if not line.endswith(",QN,eco_egress_hold_core_n")) + "\n")
    status, output = check(path)
    assert status == 1, output
    assert "FAIL: spare_12_sdfh_0: pin QN not listed" in output


def test_missing_list_fails(tmp_path):
    status, output = check(tmp_path / "eco_spares.csv")
    assert status == 1, output
    assert "cannot read" in output
