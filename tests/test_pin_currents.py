# ----------------------------------------------------------------------------
# test_pin_currents.py : supply current report on small grids
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "scripts" / "pin_currents.py"
CASES = ROOT / "tests" / "cases"
SOURCES = CASES / "pin_currents" / "sources.toml"


def run(case):
    return subprocess.run([sys.executable, str(SCRIPT), str(SOURCES), str(CASES / case)],
                          capture_output=True, text=True)


def test_current_by_edge():
    result = run("pin_currents")
    assert result.returncode == 0, result.stderr
    rows = {tuple(line.split()[:2]): line.split() for line in result.stdout.splitlines()[1:]}
    assert rows[("VDD", "west")][4] == "2.00"
    assert rows[("VDD", "east")][4] == "1.50"
    assert rows[("VDD", "south")][4] == "1.00"
    assert rows[("VDD", "north")][4] == "0.50"
    assert rows[("VDD", "all")][3] == "5.00"


def test_missing_edge_segment_fails():
    result = run("pin_currents_bad")
    assert result.returncode == 1
    assert "over 0.1 um from the pin" in result.stderr


def test_current_not_matching_power_fails():
    result = run("pin_currents_power")
    assert result.returncode == 1
    assert "pin currents sum to 5.00 mA" in result.stderr


def test_missing_folder_fails():
    result = run("no_such_case")
    assert result.returncode == 1
