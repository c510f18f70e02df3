"""scripts/strap_currents.py on small IR solutions written here: it passes when the straps carry the
run's current, and fails on a missing cut, an unparsed line and a missing file."""

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "strap_currents.py"
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


def write_run(folder, cuts, power_mw=2.4):
    """cuts: (strap x, current in A) for each TopVia1 cut, the same on VDD and VSS."""
    (folder / "ir").mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps({"figures": {"power_mw": power_mw}}))
    (folder / "ir" / "VDD.tcl").write_text('set ::so::net "VDD"\nset ::so::volts "1.2"\n')
    for net in ("VDD", "VSS"):
        lines = [HEADER, "Metal1,8.3450,215.4600,Metal1,8.6050,215.4600,1.000e-03"]
        for number, (x, current) in enumerate(cuts):
            lines.append(f"Metal5,{x - 0.1:.4f},{10 + number:.4f},TopMetal1,{x:.4f},{10 + number:.4f},{current:.3e}")
        (folder / "ir" / f"{net}.current.csv").write_text("\n".join(lines) + "\n")


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), "--run", str(folder)], capture_output=True, text=True)
    return result.returncode, result.stdout


# 2.4 mW at 1.2 V is 2 mA a rail, here over two straps.
CUTS = [(13.44, 0.6e-3), (13.44, 0.4e-3), (53.44, 1.0e-3)]


def test_passes_when_the_straps_carry_the_power(tmp_path):
    write_run(tmp_path, CUTS)
    code, out = run(tmp_path)
    assert code == 0, out
    assert "VDD: 2 straps, 3 TopVia1 cuts, 1.000 mA (x = 13.44 um) to 1.000 mA (x = 13.44 um), total 2.000 mA" in out
    assert out.rstrip().endswith("STRAP CURRENTS PASS")


def test_fails_on_a_missing_cut(tmp_path):
    write_run(tmp_path, CUTS[1:])
    code, out = run(tmp_path)
    assert code == 1
    assert "FAIL VDD: the straps carry 1.400 mA" in out
    assert out.rstrip().endswith("STRAP CURRENTS FAIL")


def test_fails_on_an_unparsed_line(tmp_path):
    write_run(tmp_path, CUTS)
    path = tmp_path / "ir" / "VSS.current.csv"
    path.write_text(path.read_text() + "Metal5,1.0,2.0,TopMetal1\n")
    code, out = run(tmp_path)
    assert code == 1
    assert "unparsed line" in out


def test_fails_without_the_report(tmp_path):
    write_run(tmp_path, CUTS)
    (tmp_path / "report.json").unlink()
    code, out = run(tmp_path)
    assert code == 1
    assert "report.json is missing" in out
