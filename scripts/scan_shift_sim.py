#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "dpd_scan_tb.sv"
BENCH_TOP = "dpd_scan_tb"

# Chains 0 to 6 shift the core_clk domain and chain 7 the ring_clk domain, as the bench drives them.
CHAIN_CLOCKS = ["core_clk"] * 7 + ["ring_clk"]

EXTRA_BITS = 256                # pattern bits beyond the longest chain
MATCH_BITS = 64                 # shortest stretch the diagnosis accepts as a match

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+")
CLOCK_GATE = "sg13g2_slgcp_1"

# Liberty gives the clock gate as a state table, which read_liberty leaves out. Its latch is open
# while CLK is low.
CLOCK_GATE_MODEL = f"""module {CLOCK_GATE} (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

MEMORY_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

# Lines of the tracer, the bench and Verilator
CHAIN_LINE = re.compile(r"CHAIN (\d+) (\d+) ([01])")
FLOPS_LINE = re.compile(r"FLOPS (\d+) (\d+)")
TRACE_ERROR = re.compile(r"TRACE ERROR (.*)")
SHIFT_LINE = re.compile(r"SHIFT (core|ring) (\d+) ([01]+)")
DONE_LINE = re.compile(r"SHIFT DONE (\d+)")
REPORT_LINE = re.compile(r"- (S i m u l a t i o n   R e p o r t: |Verilator: |\S+:\d+: Verilog \$finish).*")


def fail(message):
    print(f"FAIL {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# Verilator hands its build to make and the compiler, so a time-out ends the whole process group.
def execute(command, timeout, what):
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        fail(f"{what} did not start: {error}")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"{what} timed out after {timeout} s")
    return process.returncode, output


def run(command, log, timeout, what):
    returncode, output = execute(command, timeout, what)
    log.write_text(output)
    if returncode != 0:
        for line in output.splitlines()[-15:]:
            print(f"  {line}")
        fail(f"{what} exited with {returncode} (log {log})")
    return output.splitlines()


# CHAIN TRACE
# Runs inside OpenROAD. Each chain is followed from its scan_in port through SCD pins and Q outputs,
# across buffers, inverters and delay cells, to a scan_out port, and every flop's clock is followed
# back through the clock tree and clock gates to a port.
def trace_database(odb_path, netlist):
    import openroad

    def error(message):
        print(f"TRACE ERROR {message}")
        sys.exit(1)

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(odb_path))
    block = design.getBlock()
    if netlist:
        design.evalTclString(f"write_verilog {{{netlist}}}")

    def output_net(inst):
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        return outputs[0].getNet() if len(outputs) == 1 else None

    def next_stages(net):
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for term in net.getBTerms():
                if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out["):
                    found.append((term.getName(), inverted))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SCD":
                    found.append((inst, inverted))
                elif REPEATER.fullmatch(master):
                    pending.append((output_net(inst), inverted != master.startswith("sg13g2_inv")))
        return found

    def clock_source(iterm):
        inverted = False
        net = iterm.getNet() if iterm else None
        while net is not None:
            for term in net.getBTerms():
                return term.getName(), inverted
            driver = net.getFirstOutput()
            if driver is None:
                return "nothing", inverted
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master == CLOCK_GATE:
                net = inst.findITerm("CLK").getNet()
            elif REPEATER.fullmatch(master):
                inverted = inverted != master.startswith("sg13g2_inv")
                net = inst.findITerm("A").getNet()
            else:
                return f"{inst.getName()}/{driver.getMTerm().getName()}", inverted
        return "nothing", inverted

    scan_flops = sum(1 for inst in block.getInsts() if inst.findITerm("SCD") is not None)
    on_chains = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            error(f"scan_in[{index}] is missing or unconnected")
        net = port.getNet()
        length = 0
        inverted = False
        while True:
            stages = next_stages(net)
            if len(stages) != 1:
                names = [stage if isinstance(stage, str) else stage.getName() for stage, _ in stages]
                error(f"chain {index}: after {length} flops the path reaches {len(stages)} scan inputs or "
                      f"outputs {names[:4]}")
            stage, flip = stages[0]
            inverted = inverted != flip
            if isinstance(stage, str):
                break
            if stage.getId() in on_chains:
                error(f"chain {index}: flop {stage.getName()} is reached a second time")
            on_chains.add(stage.getId())
            source, clock_inverted = clock_source(stage.findITerm("CLK"))
            if source != clock or clock_inverted:
                error(f"chain {index}: flop {stage.getName()} is clocked from "
                      f"{'inverted ' if clock_inverted else ''}{source}, not {clock}")
            length += 1
            q = stage.findITerm("Q")
            net = q.getNet() if q else None
        if stage != f"scan_out[{index}]":
            error(f"chain {index}: scan_in[{index}] leads to {stage}")
        print(f"CHAIN {index} {length} {int(inverted)}")
    print(f"FLOPS {len(on_chains)} {scan_flops}")


def read_chains(odb_path, netlist, log, timeout):
    command = ["openroad", "-python", "-exit", str(Path(__file__).resolve()), "--trace", "--odb", str(odb_path)]
    if netlist:
        command += ["--write-netlist", str(netlist)]
    returncode, output = execute(command, timeout, "the chain trace")
    log.write_text(output)
    chains = {}
    flops = None
    for line in output.splitlines():
        if TRACE_ERROR.fullmatch(line):
            fail(f"{odb_path}: {TRACE_ERROR.fullmatch(line).group(1)}")
        match = CHAIN_LINE.fullmatch(line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3) == "1")
        match = FLOPS_LINE.fullmatch(line)
        if match:
            flops = (int(match.group(1)), int(match.group(2)))
    if returncode != 0:
        fail(f"the chain trace exited with {returncode} (log {log})")
    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        fail(f"the chain trace reported chains {sorted(chains)}, not 0 to {len(CHAIN_CLOCKS) - 1} (log {log})")
    if flops is None:
        fail(f"the chain trace reported no flop count (log {log})")
    if flops[0] != flops[1]:
        fail(f"{odb_path}: {flops[1] - flops[0]} of {flops[1]} scan flops are on no chain")
    for index, (length, _) in chains.items():
        if length == 0:
            fail(f"{odb_path}: chain {index} holds no flop")
    return chains, flops[1]


# DIAGNOSIS
# Looks for any scan input's pattern, plain or inverted, at any delay on a failed output.
def diagnose(observed, patterns):
    cycles = len(observed)
    flipped = observed.translate(str.maketrans("01", "10"))
    for delay in range(1, cycles - MATCH_BITS + 2):
        for source, pattern in enumerate(patterns):
            if observed[delay - 1:] == pattern[:cycles - delay + 1]:
                return f"scan_in[{source}]'s pattern emerges after {delay} edges"
            if flipped[delay - 1:] == pattern[:cycles - delay + 1]:
                return f"scan_in[{source}]'s pattern emerges inverted after {delay} edges"
    return "no scan input's pattern emerges at any delay"


def main():
    build = Path("build") / os.environ.get("LEVEL", "dpd")
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=build / "6_final.odb",
                        help="database whose chains give the lengths, and the netlist unless --netlist is given")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate instead of one written from --odb")
    parser.add_argument("--work", type=Path, default=build / "scan_sim")
    parser.add_argument("--jobs", type=int, default=4, help="parallel compile jobs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--trace", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--write-netlist", type=Path, help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.trace:
        trace_database(args.odb, args.write_netlist)
        return
    started = time.monotonic()

    # TOOLS AND FILES
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    memories = kit / "sg13g2_sram" / "verilog"
    for path in [BENCH, liberty, args.odb] + ([args.netlist] if args.netlist else []):
        if not path.is_file():
            fail(f"{path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)

    # CHAIN LENGTHS
    # They come from the database, never from the netlist under test.
    netlist = args.netlist
    if netlist is None:
        netlist = args.work / f"{args.odb.stem}.v"
        netlist.unlink(missing_ok=True)
    chains, flops = read_chains(args.odb, None if args.netlist else netlist, args.work / "trace.log", args.timeout)
    if not netlist.is_file():
        fail(f"OpenROAD wrote no netlist {netlist}")
    print(f"chains from {args.odb}: {flops} scan flops on {len(chains)} chains")
    print(f"netlist: {netlist}")
    traced = time.monotonic()

    # CELL MODELS
    cells = args.work / "sg13g2_stdcell_liberty.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        args.work / "cells.log", args.timeout, "yosys")
    if re.search(rf"^module\s+{CLOCK_GATE}\b", cells.read_text(), flags=re.M):
        fail(f"{cells} already models {CLOCK_GATE}, which the script's own model replaces")
    gate = args.work / f"{CLOCK_GATE}.v"
    gate.write_text(CLOCK_GATE_MODEL)
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", netlist.read_text(), flags=re.M)))
    if not macros:
        fail(f"{netlist} holds no memory macro")
    memory_files = [memories / f"{macro}.v" for macro in macros]
    memory_files += [memories / MEMORY_CORES[kind] for kind in sorted({macro.split("_")[2] for macro in macros})]
    for path in memory_files:
        if not path.is_file():
            fail(f"{path} is missing")

    # PATTERNS
    # Every chain gets its own pseudo-random sequence, longer than the longest chain by EXTRA_BITS, so
    # a chain fed from the wrong input or with a flop too many or too few cannot match.
    cycles = max(length for length, _ in chains.values()) + EXTRA_BITS
    generators = [random.Random(args.seed * 1000 + index) for index in range(len(CHAIN_CLOCKS))]
    patterns = ["".join(str(generator.getrandbits(1)) for _ in range(cycles)) for generator in generators]
    words = args.work / "patterns.txt"
    words.write_text("".join("".join(pattern[cycle] for pattern in reversed(patterns)) + "\n"
                             for cycle in range(cycles)))

    # BUILD
    # FUNCTIONAL selects the macros' model without timing checks. The model runs for about a second, so
    # its C++ is compiled without optimization, which takes a fifth of the time.
    model_dir = args.work / "obj"
    shutil.rmtree(model_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--Mdir", str(model_dir),
               "--top-module", BENCH_TOP, f"-GCYCLES={cycles}", "-DFUNCTIONAL", "-Wno-fatal",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(BENCH), str(netlist), str(cells), str(gate)] + [str(path) for path in memory_files]
    run(command, args.work / "build.log", args.timeout, "verilator")
    built = time.monotonic()

    # SIMULATE
    lines = run([str(model_dir / f"V{BENCH_TOP}"), f"+patterns={words}"], args.work / "sim.log", args.timeout,
                "the simulation")
    simulated = time.monotonic()
    observed = {"core": [], "ring": []}
    done = None
    for line in lines:
        shift = SHIFT_LINE.fullmatch(line)
        if shift:
            domain, edge, bits = shift.group(1), int(shift.group(2)), shift.group(3)
            if edge != len(observed[domain]) or len(bits) != (7 if domain == "core" else 1):
                fail(f"unparsed line: {line}")
            observed[domain].append(bits)
        elif DONE_LINE.fullmatch(line):
            done = int(DONE_LINE.fullmatch(line).group(1))
        elif not REPORT_LINE.fullmatch(line):
            fail(f"the simulation printed an unexpected line: {line}")
    if done != cycles or len(observed["core"]) != cycles or len(observed["ring"]) != cycles:
        fail(f"the simulation ended after {len(observed['core'])} core and {len(observed['ring'])} ring edges "
             f"of {cycles}")

    # CHECK
    # The bench reads scan_out after each edge, so the bit that entered before edge k is expected
    # after edge k + length - 1.
    failed = 0
    for index, clock in enumerate(CHAIN_CLOCKS):
        length, inverted = chains[index]
        if clock == "core_clk":
            outputs = "".join(bits[6 - index] for bits in observed["core"])
        else:
            outputs = "".join(observed["ring"])
        expected = patterns[index][:cycles - length + 1]
        if inverted:
            expected = expected.translate(str.maketrans("01", "10"))
        window = outputs[length - 1:]
        wrong = sum(1 for seen, wanted in zip(window, expected) if seen != wanted)
        if wrong == 0:
            print(f"chain {index} ({clock}): {length} flops, pattern out after {length} edges, "
                  f"{len(window)} bits exact, PASS")
        else:
            failed += 1
            print(f"chain {index} ({clock}): {length} flops, {wrong} of {len(window)} bits wrong after {length} "
                  f"edges, {diagnose(outputs, patterns)}, FAIL")

    finished = time.monotonic()
    print(f"run time: trace {traced - started:.0f} s, build {built - traced:.0f} s, simulation "
          f"{simulated - built:.0f} s, total {finished - started:.0f} s")
    if failed:
        print(f"{failed} of {len(CHAIN_CLOCKS)} chains failed")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
