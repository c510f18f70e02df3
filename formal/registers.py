import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Every flop and latch of the block, named by its path below the top, for the proof that compares two
# copies of the block register by register. The ring bridge is left out, since the proof compares its
# queues under the flush handshake's own conditions, and so are the three units that the proof keeps
# only once for both copies.
STATE_CELLS = ("$dff", "$aldff", "$adff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$dlatch")
LEFT_OUT = ("u_bridge.", "u_core.u_predistort.", "u_core.u_adapt.", "u_core.u_droop.")
SHARED = {"u_predistort": "rtl/dpd_predistort.sv", "u_adapt": "rtl/dpd_adapt.sv", "u_droop": "rtl/dpd_droop.sv"}


def check_shared(harness, script):
    # Every input of a shared unit must be asserted equal and every output connected, or the mutant
    # block would run on a copy that it does not drive.
    missing = []
    for instance, source in SHARED.items():
        for direction, name in re.findall(r"^\s*(input|output)\s+logic\b[^;]*?(\w+)\s*,?\s*(?://.*)?$",
                                           Path(source).read_text(), re.MULTILINE):
            path = "u_core.%s.%s" % (instance, name)
            if direction == "input" and "`SAME(%s)" % path not in harness:
                missing.append("input " + path)
            if direction == "output" and "connect -set mutant.%s original.%s\n" % (path, path) not in script:
                missing.append("output " + path)
    return missing


def main():
    parser = argparse.ArgumentParser(description="List the registers of the block for the whole proof.")
    parser.add_argument("--design", default="designs/dpd.json")
    parser.add_argument("--models", nargs="+", default=["formal/sg13g2_slgcp_1.v", "formal/sram_macros.v"])
    parser.add_argument("--harness", default="formal/flush_whole_proof.sv")
    parser.add_argument("--script", default="formal/flush_whole.sby")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    missing = check_shared(Path(arguments.harness).read_text(), Path(arguments.script).read_text())
    if missing:
        print("FAIL: the whole proof does not cover " + ", ".join(missing))
        return 1
    design = json.loads(Path(arguments.design).read_text())
    sources = [str(Path(name).resolve()) for name in design["files"] + arguments.models]

    with tempfile.TemporaryDirectory() as scratch:
        netlist = Path(scratch) / "design.json"
        includes = " ".join("-I " + str(Path(folder).resolve()) for folder in design["inc"])
        command = "read_slang --top %s %s %s; write_json %s" % (design["top"], includes, " ".join(sources), netlist)
        run = subprocess.run(["yosys", "-q", "-p", command], capture_output=True, text=True)
        if run.returncode != 0 or not netlist.exists():
            print("FAIL: yosys could not read the design")
            print(run.stdout[-2000:], run.stderr[-2000:])
            return 1
        module = json.loads(netlist.read_text())["modules"][design["top"]]

    # the public name of each net bit, for cells that carry no name of their own
    public = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            public.setdefault(bit, name)

    paths = set()
    for name, cell in module["cells"].items():
        if cell["type"] not in STATE_CELLS:
            continue
        if name.startswith("$driver$"):
            paths.add(name[len("$driver$"):])
            continue
        names = {public.get(bit) for bit in cell["connections"]["Q"]}
        if None in names or len(names) != 1:
            print("FAIL: state cell %s has no single public name" % name)
            return 1
        paths.add(names.pop())

    kept = sorted(path for path in paths if not path.startswith(LEFT_OUT))
    if not kept:
        print("FAIL: no registers found")
        return 1
    lines = ["`REGISTER(%s)" % path for path in kept]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    header = "// Written by formal/registers.py from the RTL; do not edit.\n"
    Path(arguments.out).write_text(header + "\n".join(lines) + "\n")
    left_out = len(paths) - len(kept)
    print("%d registers written to %s, %d of the bridge and the shared units left out" % (len(kept), arguments.out,
                                                                                    left_out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
