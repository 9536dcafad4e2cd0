"""The stage margin check on small slack tables."""

import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "stage_margins.py"
SETTINGS = [ROOT / "flow" / "dronero_ore" / "setup.tcl", ROOT / "flow" / "dronero_ore" / "clock.tcl"]


def write_stages(folder, loss):
    endpoints = [f"u_lane/q[{i}]" for i in range(100)]
    offsets = {"place": 0.0, "cts": -20.0, "groute": -30.0, "signoff": -35.0}
    for stage, offset in offsets.items():
        with open(folder / f"{stage}_slack.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["endpoint", "slack_ps"])
            for i, name in enumerate(endpoints):
                slack = 60.0 + 5.0 * i + offset
                if stage == "signoff" and i == 30:
                    slack -= loss
                writer.writerow([name, f"{slack:.1f}"])


def run(folder, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--dir", str(folder), *extra],
                          capture_output=True, text=True)


def test_small_drift_passes(tmp_path):
    write_stages(tmp_path, 0.0)
    result = run(tmp_path, "--settings", *map(str, SETTINGS))
    assert result.returncode == 0, result.stdout


def test_loss_over_a_margin_fails(tmp_path):
    # One endpoint near-critical at global route loses 60 + 5 = 65 ps there,
    # more than the 50 ps margin, while still passing at sign-off.
    write_stages(tmp_path, 60.0)
    result = run(tmp_path, "--settings", *map(str, SETTINGS))
    assert result.returncode == 1
    assert "FAIL: u_lane/q[30] loses" in result.stdout
    assert "more than the 50 ps margin" in result.stdout


def test_endpoint_that_met_its_margin_fails_at_signoff(tmp_path):
    write_stages(tmp_path, 300.0)
    result = run(tmp_path, "--margins", "place=20,cts=20,groute=20")
    assert result.returncode == 1
    assert "at sign-off" in result.stdout and "FAIL: u_lane/q[30] has" in result.stdout


def test_margins_must_be_given(tmp_path):
    write_stages(tmp_path, 0.0)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no margin given" in result.stdout


def test_missing_setting_fails(tmp_path):
    write_stages(tmp_path, 0.0)
    result = run(tmp_path, "--settings", str(SETTINGS[0]))
    assert result.returncode != 0
    assert "setup_margin is not set" in result.stdout + result.stderr
