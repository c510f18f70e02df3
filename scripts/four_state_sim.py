#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).resolve().parent.parent / "tb" / "dpd_xcheck_tb.sv"
BENCH_TOP = "dpd_xcheck_tb"

# The kit's models have zero delays, so a register behind a clock gate or a clock buffer can sample
# data that a register on an earlier branch has already changed in the same time step. Every
# register and latch output in the derived models gets this delay, far below any clock phase.
REGISTER_DELAY_NS = 0.1

SEQUENTIAL_PRIMITIVE = re.compile(r"\bihp_(dff|latch)\w*\s*\(")
REGISTER_OUTPUT = re.compile(r"\bbuf\s*\(\s*(Q|Q_N)\s*,")
CLOCK_GATE_OUTPUT = re.compile(r"\band\s*\(\s*GCLK\s*,")

# Lines of the bench and of vvp
RESULT_LINE = re.compile(r"XCHECK (\w+) (.*)")
FINISH_LINE = re.compile(r".*: \$finish called at \d+ \(\d+\w+\)")
UNKNOWN_AT = re.compile(r"(\S+) at ([0-9.]+) ns")
MACRO_AT = re.compile(r"(\S+) (\w+) (unknown|known) at ([0-9.]+) ns")


def fail(message):
    print(f"FAIL {message}")
    print("FOUR-STATE FAIL")
    sys.exit(1)


def run(command, log, timeout, what):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s")
    except OSError as error:
        fail(f"{what} did not start: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        for line in result.stdout.splitlines()[-15:]:
            print(f"  {line}")
        fail(f"{what} exited with {result.returncode} (log {log})")
    return result.stdout.splitlines()


# DERIVED CELL MODELS
# The kit's specify blocks stop iverilog ("ifnone with an edge-sensitive path"), so they are dropped,
# the delayed_* nets that their timing checks drive are joined to the pins, and register outputs
# get their delay.
def derive_cells(source, target):
    text = source.read_text()
    modules = re.findall(r"^module\s+(\w+).*?^endmodule", text, flags=re.S | re.M)
    if len(modules) < 50:
        fail(f"{source}: {len(modules)} modules read, not a cell library")

    def rewrite(match):
        name = match.group(1)
        body = match.group(0)
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        body = re.sub(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;\s*$", "", body, flags=re.M)
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        if SEQUENTIAL_PRIMITIVE.search(body):
            body, outputs = REGISTER_OUTPUT.subn(lambda m: f"buf #({REGISTER_DELAY_NS}) ({m.group(1)},", body)
            if outputs == 0 and not CLOCK_GATE_OUTPUT.search(body):
                fail(f"{source}: sequential cell {name} has no output buffer to delay")
            if outputs:
                delayed.append(name)
        return body

    delayed = []
    derived = re.sub(r"^module\s+(\w+).*?^endmodule", rewrite, text, flags=re.S | re.M)
    for word in ("specify", "delayed_", "$setuphold"):
        if word in derived:
            fail(f"{source}: '{word}' left in the derived models")
    target.write_text(derived)
    return len(modules), delayed


# DERIVED MEMORY MODELS
# A macro powers up with definite contents, so each array gets a fixed pseudo-random fill: an unknown
# at a port then comes from the logic, not from unwritten words. Read data gets the register delay.
# Each port also reports when its memory enable, or its other enables and address while enabled, turn
# unknown or known.
def derive_memory(source, target, seed):
    text = source.read_text()
    arrays = re.findall(r"^\s*reg\s*\[[^]]+\]\s*(\w+)\s*\[\s*0\s*:\s*([^]]+)\]\s*;", text, flags=re.M)
    if len(arrays) != 1:
        fail(f"{source}: expected one memory array, found {len(arrays)}")
    array, last = arrays[0]
    outputs = re.findall(r"^\s*assign\s+(\w_DOUT)\s*=\s*(\w+)\s*;", text, flags=re.M)
    if not outputs:
        fail(f"{source}: no read data assignment found")
    text = re.sub(r"^(\s*)assign\s+(\w_DOUT)\s*=", rf"\1assign #({REGISTER_DELAY_NS}) \2 =", text, flags=re.M)
    ports = sorted({name for name, _ in outputs})
    watch = []
    for port in ports:
        letter = port[0]
        clock = f"{letter}_CLK_MUX" if f"{letter}_CLK_MUX" in text else "CLK_MUX"
        prefix = f"{letter}_" if f"{letter}_MEN_MUX" in text else ""
        access = f"{prefix}WEN_MUX ^ {prefix}REN_MUX ^ (^{prefix}ADDR_MUX)"
        watch.append(f"""
reg xcheck_{letter}_unknown;
initial xcheck_{letter}_unknown = 1'b0;
always @(posedge {clock}) begin
  if ({prefix}MEN_MUX === 1'bx || {prefix}MEN_MUX === 1'bz || ({prefix}MEN_MUX === 1'b1 && ({access}) === 1'bx)) begin
    if (!xcheck_{letter}_unknown) $display("XCHECK MACRO %m {letter} unknown at %0.2f ns", $realtime);
    xcheck_{letter}_unknown = 1'b1;
  end else begin
    if (xcheck_{letter}_unknown) $display("XCHECK MACRO %m {letter} known at %0.2f ns", $realtime);
    xcheck_{letter}_unknown = 1'b0;
  end
end
""")
    fill = f"""
integer xcheck_fill;
integer xcheck_seed;
initial begin
  xcheck_seed = {seed};
  for (xcheck_fill = 0; xcheck_fill <= {last}; xcheck_fill = xcheck_fill + 1)
    {array}[xcheck_fill] = $random(xcheck_seed);
end
"""
    position = text.rfind("endmodule")
    if position < 0:
        fail(f"{source}: no endmodule")
    text = "`timescale 1ns/10ps\n" + text[:position] + fill + "".join(watch) + text[position:]
    target.write_text(text)


# LEVEL SHIM
# The bench binds module dpd. Another level shares its ports, so a module dpd that holds the level's
# top, with the ports declared as in the netlist, lets the same bench run it.
def level_shim(netlist_text, top, target):
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", netlist_text, flags=re.S | re.M)
    if not header:
        fail(f"no module {top} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = dict(
        (name, line) for line, name in re.findall(r"^\s*((?:input|output)\s*(?:\[[^]]+\])?\s*(\w+)\s*;)",
                                                  header.group(2), flags=re.M))
    missing = [name for name in ports if name not in declarations]
    if missing:
        fail(f"ports of {top} without a declaration: {', '.join(missing)}")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines = [f"module dpd ({', '.join(ports)});"] + [f"  {declarations[name]}" for name in ports]
    lines += [f"  {top} level (\n{connections}\n  );", "endmodule", ""]
    target.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", default=os.environ.get("LEVEL", "dpd"), help="the level's top module")
    parser.add_argument("--work", type=Path, default=Path("build") / os.environ.get("LEVEL", "dpd") / "four_state")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    args = parser.parse_args()

    # TOOLS AND FILES
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    banner = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    version = re.search(r"Icarus Verilog version (\d+)\.", banner)
    if not version or int(version.group(1)) < 13:
        fail(f"{shutil.which('iverilog')} is not Icarus 13 or later")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    primitives = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
    memories = kit / "sg13g2_sram" / "verilog"
    for path in (args.netlist, BENCH, cells, primitives):
        if not path.is_file():
            fail(f"{path} is missing")
    netlist_text = args.netlist.read_text()
    if not re.search(rf"^module\s+{args.top}\s*\(", netlist_text, flags=re.M):
        fail(f"{args.netlist} has no module {args.top}")
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", netlist_text, flags=re.M)))
    instances = len(re.findall(r"^\s*RM_IHPSG13_\w+\s+\S+\s*\(", netlist_text, flags=re.M))
    if instances != 6:
        fail(f"{args.netlist} holds {instances} memory macros, expected 6")

    args.work.mkdir(parents=True, exist_ok=True)
    shim = []
    if args.top != "dpd":
        shim = [args.work / "level_shim.v"]
        level_shim(netlist_text, args.top, shim[0])
    derived_cells = args.work / "sg13g2_stdcell_sim.v"
    modules, delayed = derive_cells(cells, derived_cells)
    print(f"cell models: {modules} cells, {len(delayed)} sequential cells with a {REGISTER_DELAY_NS} ns output delay")

    memory_files = []
    for macro in macros:
        wrapper = memories / f"{macro}.v"
        if not wrapper.is_file():
            fail(f"{wrapper} is missing")
        memory_files.append(wrapper)
    cores = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
    for seed, kind in enumerate(sorted({macro.split("_")[2] for macro in macros}), start=1):
        source = memories / cores[kind]
        if not source.is_file():
            fail(f"{source} is missing")
        target = args.work / source.name.replace(".v", "_sim.v")
        derive_memory(source, target, seed)
        memory_files.append(target)
    print(f"memory models: {', '.join(macros)}")

    # COMPILE
    # FUNCTIONAL selects the macros' model without timing checks.
    image = args.work / "xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", BENCH_TOP, "-o", str(image), str(BENCH),
               str(args.netlist), str(derived_cells), str(primitives)] + [str(path) for path in shim + memory_files]
    lines = run(command, args.work / "compile.log", args.timeout, "iverilog")
    for line in lines:
        fail(f"iverilog printed an unexpected line: {line}")

    # SIMULATE
    lines = run(["vvp", "-n", str(image)], args.work / "sim.log", args.timeout, "vvp")
    release_ns = None
    done = None
    first_unknown = None
    macro_unknown = {}
    late_macro = []
    for line in lines:
        if FINISH_LINE.fullmatch(line):
            continue
        match = RESULT_LINE.fullmatch(line)
        if not match:
            fail(f"simulation printed an unexpected line: {line}")
        kind, rest = match.groups()
        if kind == "RELEASE":
            release_ns = float(rest.split()[-2])
        elif kind == "UNKNOWN":
            found = UNKNOWN_AT.fullmatch(rest)
            if not found:
                fail(f"unparsed line: {line}")
            first_unknown = first_unknown or (found.group(1), float(found.group(2)))
            print(f"unknown {found.group(1)} from {float(found.group(2)):.2f} ns")
        elif kind == "MACRO":
            found = MACRO_AT.fullmatch(rest)
            if not found:
                fail(f"unparsed line: {line}")
            port = f"{found.group(1)} port {found.group(2)}"
            at = float(found.group(4))
            macro_unknown[port] = found.group(3) == "unknown"
            if found.group(3) == "unknown" and release_ns is not None and at > release_ns:
                late_macro.append((port, at))
        elif kind == "DONE":
            done = rest
        elif kind in ("FRAME", "PULSE", "BENCH"):
            print(line)
        else:
            fail(f"unparsed line: {line}")
        if kind == "RELEASE":
            for port, unknown in macro_unknown.items():
                if unknown:
                    late_macro.append((port, release_ns))
    if release_ns is None:
        fail("the bench never released the resets")
    print(f"resets released at {release_ns:.2f} ns")
    if first_unknown:
        fail(f"{first_unknown[0]} unknown at {first_unknown[1]:.2f} ns")
    if late_macro:
        port, at = late_macro[0]
        fail(f"{port} has an unknown enable or address at {at:.2f} ns, after reset release")
    if done is None:
        fail("the bench did not finish its sequence")
    counts = re.fullmatch(r"unknowns (\d+), core checks (\d+), ring checks (\d+), drive samples (\d+), at ([0-9.]+) ns", done)
    if not counts:
        fail(f"unparsed summary: {done}")
    unknowns, core_checks, ring_checks, samples, end_ns = counts.groups()
    if int(unknowns) != 0 or int(core_checks) == 0 or int(ring_checks) == 0:
        fail(f"summary: {done}")
    print(f"checked {core_checks} core and {ring_checks} ring samples to {float(end_ns):.0f} ns, "
          f"{samples} drive samples, no unknown output")
    print("FOUR-STATE PASS")


if __name__ == "__main__":
    main()
