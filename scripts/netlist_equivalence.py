import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SOURCE_ATTRIBUTE = re.compile(r"^\s*\(\* src = \"[^\"]*\" \*\)\s*$")


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def cells_and_lines(path, top):
    text = path.read_text()
    if not re.search(r"^module\s+%s\s*\(" % re.escape(top), text, flags=re.M):
        fail("%s has no module %s" % (path, top))
    lines = [line for line in text.splitlines() if not SOURCE_ATTRIBUTE.match(line)]
    cells = len(re.findall(r"^\s+(?:sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, flags=re.M))
    if cells == 0:
        fail("%s holds no cells" % path)
    return cells, lines


def main():
    parser = argparse.ArgumentParser(description="Prove a synthesized netlist equal to a reference netlist.")
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", default="dpd")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path, help="cell libraries, functions read")
    parser.add_argument("--blackbox", nargs="*", default=[], type=Path, help="macro libraries, read as boxes")
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="Verilog models of cells without a function")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    for path in [arguments.reference, arguments.netlist, *arguments.liberty, *arguments.blackbox, *arguments.models]:
        if not path.is_file():
            fail("%s is missing" % path)

    # TEXT
    # Both netlists come from the same synthesis script, so equal logic gives equal text apart from the
    # source attributes, which carry the checkout's path and line numbers.
    reference_cells, reference_lines = cells_and_lines(arguments.reference, arguments.top)
    netlist_cells, netlist_lines = cells_and_lines(arguments.netlist, arguments.top)
    print("cells: reference %d, netlist %d" % (reference_cells, netlist_cells))
    if reference_lines == netlist_lines:
        print("text: equal apart from source attributes (%d lines)" % len(netlist_lines))
    else:
        differing = sum(1 for a, b in zip(reference_lines, netlist_lines) if a != b)
        differing += abs(len(reference_lines) - len(netlist_lines))
        print("text: %d lines differ apart from source attributes" % differing)

    # PROOF
    # Flops and the clock gate's latch become plain logic under async2sync, and equiv_struct pairs the
    # equal structures before equiv_simple takes what is left.
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        gold = scratch / "gold.v"
        gate = scratch / "gate.v"
        pattern = re.compile(r"^module\s+%s\s*\(" % re.escape(arguments.top), flags=re.M)
        gold.write_text(pattern.sub("module gold(", arguments.reference.read_text(), count=1))
        gate.write_text(pattern.sub("module gate(", arguments.netlist.read_text(), count=1))
        script = ["read_liberty -ignore_miss_func %s" % path.resolve() for path in arguments.liberty]
        script += ["read_liberty -lib %s" % path.resolve() for path in arguments.blackbox]
        script += ["read_verilog %s" % path.resolve() for path in arguments.models]
        script += ["read_verilog %s" % gold, "read_verilog %s" % gate, "proc", "flatten gold gate", "async2sync",
                   "opt_clean", "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_struct",
                   "equiv_simple", "equiv_status -assert"]
        command = ["yosys", "-q", "-l", str(scratch / "yosys.log"), "-p", "; ".join(script)]
        print("command: " + " ".join(command[:4]) + " -p '...'")
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail("yosys did not finish in %d s" % arguments.timeout)
        log = (scratch / "yosys.log").read_text() if (scratch / "yosys.log").exists() else ""
        status = [line for line in log.splitlines() if "equiv cells" in line or "unproven" in line]
        for line in status[-3:]:
            print("yosys: " + line.strip())
        if run.returncode != 0:
            print(run.stderr[-2000:])
            fail("yosys found the netlists different or stopped (exit %d)" % run.returncode)
        if not any("Found" in line and "$equiv cells" in line for line in status):
            fail("yosys printed no equivalence status")
    print("PASS %s equals %s" % (arguments.netlist, arguments.reference))


if __name__ == "__main__":
    main()
