import argparse
import collections
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve()
CLOCKS = ("core_clk", "ring_clk")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# CLOCK NETWORK FROM THE DATABASE
# Runs inside openroad -python. Each clock pin is followed from its port through buffers, inverters
# and clock gates; every cell met gets its kind and the gate (or port) whose clock it takes.
def dump_clock_network(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise SystemExit(f"{odb_path} holds no design")
    block = db.getChip().getBlock()
    cells = {}

    def walk(net, root):
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            name = inst.getName()
            output = inst.findITerm("X") or inst.findITerm("Y")
            if re.match(r"sg13g2_(buf|inv)_", master) and output is not None and output.getNet() is not None:
                cells[name] = ["buffer", master, root]
                walk(output.getNet(), root)
            elif re.match(r"sg13g2_(buf|inv)_", master):
                cells[name] = ["load", master, root]
            elif inst.findITerm("GCLK") is not None and iterm.getMTerm().getName() == "CLK":
                cells[name] = ["gate", master, root]
                if inst.findITerm("GCLK").getNet() is not None:
                    walk(inst.findITerm("GCLK").getNet(), name)
            else:
                kind = "macro" if inst.getMaster().isBlock() else "register"
                cells[name] = [kind, master, root]

    for port in CLOCKS:
        term = block.findBTerm(port)
        if term is None or term.getNet() is None:
            raise SystemExit(f"no clock port {port}")
        walk(term.getNet(), port)
    Path(out_path).write_text(json.dumps(cells))


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    parts = plain(name).split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--run", help="output folder of a signoff power run")
    parser.add_argument("--dump", nargs=2, metavar=("ODB", "JSON"))
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    if args.dump:
        dump_clock_network(*args.dump)
        return
    instances = Path(args.run or "") / "power" / "instances.tsv"
    activity = Path(args.run or "") / "activity" / "activity.tcl"
    report = Path(args.run or "") / "report.json"
    for path in (Path(args.odb or ""), instances, activity, report):
        if not path.is_file():
            fail(f"{path} is missing")

    with tempfile.TemporaryDirectory() as work:
        dump = Path(work) / "clock.json"
        result = subprocess.run(["openroad", "-python", "-exit", str(SCRIPT), "--dump", args.odb, str(dump)],
                                capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not dump.is_file():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            fail("the database session failed")
        network = {plain(name): [kind, master, plain(root)]
                   for name, (kind, master, root) in json.loads(dump.read_text()).items()}

    # INSTANCE POWER
    power = {}
    lines = instances.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{instances}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{instances}: unparsed line {line[:80]}")
        power[plain(fields[0])] = float(fields[5])
    missing = [name for name in network if name not in power]
    if missing:
        fail(f"{len(missing)} clock cells have no power line, first {missing[0]}")

    # ACTIVITY OF THE GATES
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    # The pin figures come first, then the loop that applies them.
    for line in activity.read_text().splitlines():
        if line.startswith("foreach "):
            break
        match = pattern.match(line)
        if match is None:
            fail(f"{activity}: unparsed line {line[:80]}")
        rates[plain(match.group(1))] = float(match.group(2))
    if not rates:
        fail(f"{activity}: no pin activity")

    figures = json.loads(report.read_text())["figures"]
    total = figures.get("power_mw")
    if total is None:
        fail(f"{report} gives no power_mw")
    print(f"power {total:.3f} mW: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
          f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}, "
          f"leakage {figures['leakage_power_mw']:.3f} mW")

    # CLOCK POWER BY KIND AND BY GATE
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    by_root = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.Counter()
    for name, (kind, master, root) in network.items():
        by_kind[kind][0] += 1
        by_kind[kind][1] += power[name]
        by_root[(root, kind)][0] += 1
        by_root[(root, kind)][1] += power[name]
        if kind in ("register", "macro"):
            by_unit[(unit_of(name), kind)][0] += 1
            by_unit[(unit_of(name), kind)][1] += power[name]
        if kind == "register":
            registers[root] += 1
    print("clock network cells by kind (cell power, all pins):")
    for kind, (count, watts) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        print(f"  {kind:10s} {count:6d} cells {1e3 * watts:8.3f} mW")
    print(f"largest parts by gate or port:")
    for (root, kind), (count, watts) in sorted(by_root.items(), key=lambda item: -item[1][1])[:args.top]:
        print(f"  {root:45s} {kind:9s} {count:6d} {1e3 * watts:8.3f} mW")
    print(f"largest parts by unit:")
    for (unit, kind), (count, watts) in sorted(by_unit.items(), key=lambda item: -item[1][1])[:args.top]:
        print(f"  {unit:45s} {kind:9s} {count:6d} {1e3 * watts:8.3f} mW")

    # HOLD BUFFERS
    # repair_timing names the delay cells it inserts for hold hold1, hold2 and so on.
    hold = [watts for name, watts in power.items() if re.fullmatch(r"hold\d+", name)]
    print(f"hold buffers: {len(hold)} cells, {1e3 * sum(hold):.3f} mW")

    # GATES
    gated = sum(count for root, count in registers.items() if root not in CLOCKS)
    print(f"registers behind a clock gate: {gated} of {sum(registers.values())} "
          f"({100.0 * gated / sum(registers.values()):.1f}%)")
    print("share of clock cycles each gate is closed:")
    for name, (kind, master, root) in sorted(network.items()):
        if kind != "gate":
            continue
        clock = rates.get(f"{name}.CLK")
        gclk = rates.get(f"{name}.GCLK")
        if not clock or gclk is None:
            fail(f"no activity for {name}")
        print(f"  {name:45s} {registers[name]:5d} registers, closed {100.0 * (1.0 - gclk / clock):6.2f}%")


if __name__ == "__main__":
    main()
