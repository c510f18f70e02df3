"""Current in each TopMetal1 supply strap, from the sign-off command's IR solution.

The command's ir check writes, for each supply net, the current in every segment of the grid that its
solver built (ir/NET.current.csv, in amperes). The current that enters the block through a strap is the
sum over that strap's TopVia1 cuts, the segments between Metal5 and TopMetal1, grouped by the cut's
TopMetal1 end, which lies on the strap's centre line. The sum over every strap must equal the run's power
over its supply voltage within 1%, or the script fails, since a cut would then be missing or counted twice.

    python3 scripts/strap_currents.py --run build/signoff/dpd
"""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
NETS = ("VDD", "VSS")
TOLERANCE = 0.01


def fail(message):
    print(f"FAIL {message}")
    print("STRAP CURRENTS FAIL")
    sys.exit(1)


def supply_volts(run):
    script = run / "ir" / "VDD.tcl"
    if not script.is_file():
        fail(f"{script} is missing")
    match = re.search(r'^set ::so::volts "([0-9.]+)"$', script.read_text(), re.MULTILINE)
    if match is None:
        fail(f"{script} gives no supply voltage")
    return float(match.group(1))


def strap_currents(path):
    if not path.is_file():
        fail(f"{path} is missing")
    straps = collections.defaultdict(float)
    cuts = 0
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                fail(f"{path}:{number}: unparsed line {','.join(row)[:80]}")
            layers = {row[0], row[3]}
            if layers != {"Metal5", "TopMetal1"}:
                continue
            try:
                end = 1 if row[0] == "TopMetal1" else 4
                x = round(float(row[end]), 3)
                current = abs(float(row[6]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {','.join(row)[:80]}")
            straps[x] += current
            cuts += 1
    if not straps:
        fail(f"{path} holds no TopVia1 cut")
    return straps, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="output folder of a sign-off run with the ir and power checks")
    args = parser.parse_args()
    run = Path(args.run)

    report = run / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    power_mw = json.loads(report.read_text()).get("figures", {}).get("power_mw")
    if power_mw is None:
        fail(f"{report} gives no power_mw")
    volts = supply_volts(run)
    expected_ma = power_mw / volts

    failed = False
    for net in NETS:
        straps, cuts = strap_currents(run / "ir" / f"{net}.current.csv")
        values = [current * 1e3 for current in straps.values()]
        total = sum(values)
        low = min(straps, key=straps.get)
        high = max(straps, key=straps.get)
        print(f"{net}: {len(straps)} straps, {cuts} TopVia1 cuts, {min(values):.3f} mA (x = {low:.2f} um) to "
              f"{max(values):.3f} mA (x = {high:.2f} um), total {total:.3f} mA")
        error = abs(total - expected_ma) / expected_ma
        if error > TOLERANCE:
            print(f"FAIL {net}: the straps carry {total:.3f} mA, the run's {power_mw:.3f} mW at {volts} V is "
                  f"{expected_ma:.3f} mA ({100 * error:.2f}% apart, at most {100 * TOLERANCE:.0f}%)")
            failed = True
    print(f"power {power_mw:.3f} mW at {volts} V: {expected_ma:.3f} mA a rail")
    if failed:
        print("STRAP CURRENTS FAIL")
        sys.exit(1)
    print("STRAP CURRENTS PASS")


if __name__ == "__main__":
    main()
