#!/usr/bin/env python3
# Scan shift simulation

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb" / "signoff"))
import sim_netlist as sim  # noqa: E402

LANE_CHAINS = 2
LANES = 4
TOP_CHAINS = 11
# hierarchical (u_power/clamp_open) or flat (u_power.clamp_open) netlists
CLAMP_REGISTER = r"(^|[\\/.])u_power[/.]clamp_open"


def read_chains(path):
    """Chains as lists of flop names, keyed by their scan_in bit."""
    chains = {}
    with open(sim.need_file(path, "scan chain list")) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            match = re.fullmatch(r"scan_in\[(\d+)\]", fields[0]) if len(fields) == 3 else None
            if match is None or not fields[1].isdigit():
                sim.fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            bit = int(match.group(1))
            chain = chains.setdefault(bit, [])
            if int(fields[1]) != len(chain):
                sim.fail(f"{path}:{number}: position {fields[1]} of scan_in[{bit}] follows {len(chain)} flops")
            chain.append(fields[2])
    if not chains:
        sim.fail(f"{path} lists no chain")
    return chains


def plain(name):
    """An instance name without Verilog's and OpenDB's escapes, so that both spellings compare."""
    return name.replace("\\", "")


def check_membership(netlist, chains, label):
    """Every SDFH of the netlist stands in exactly one chain, and every listed flop is an SDFH."""
    scan_flops = {plain(name) for master, name, _ in netlist.instances if master.startswith("SDFH")}
    listed = Counter(plain(name) for chain in chains.values() for name in chain)
    twice = [name for name, count in listed.items() if count > 1]
    unknown = [name for name in listed if name not in scan_flops]
    left_out = [name for name in scan_flops if name not in listed]
    for problem, names in (("listed twice", twice), ("not a scan flop of the netlist", unknown),
                           ("in no chain", left_out)):
        if names:
            sim.fail(f"{label}: {len(names)} flops {problem}, first {sorted(names)[0]}")
    sim.step(f"{label}: {len(scan_flops)} scan flops, each in one of {len(chains)} chains")


def clamp_force(netlist, top_chains, path):
    """Write the tasks that hold the clamp register at a value, by forcing its output net."""
    found = [(master, name, pins) for master, name, pins in netlist.find(CLAMP_REGISTER)
             if re.match(r"^(DFF|SDF)", master)]
    if len(found) != 1:
        sim.fail(f"expected one clamp register u_power/clamp_open* in {netlist.path}, found {len(found)}")
    master, name, pins = found[0]
    if plain(name) in {plain(flop) for chain in top_chains.values() for flop in chain}:
        sim.fail(f"the clamp register {name} stands in a scan chain")
    pin = "QN" if "QN" in pins else "Q"
    net = pins.get(pin)
    if not net or net.startswith("1'b"):
        sim.fail(f"the clamp register {name} has no output net")
    inverted = "~" if pin == "QN" else ""
    reference = "dut." + sim.verilog_name(net.strip())
    path.write_text(
        "// Clamp register force, written by scripts/signoff/scan_shift.py\n"
        "task automatic hold_clamp_register(input bit value);\n"
        f"  force {reference} = {inverted}value;\n"
        f"  $display(\"SCAN clamp register {plain(name)} ({master}) held at %0d\", value);\n"
        "endtask\n"
        "task automatic free_clamp_register();\n"
        f"  release {reference};\n"
        "endtask\n")
    sim.step(f"clamp register {plain(name)} ({master}), output {pin} on net {net.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--lane", required=True, help="volute_lane netlist")
    parser.add_argument("--lane-chains", required=True, help="the lane flow's scan_chains.txt")
    parser.add_argument("--top", help="volute_rtx netlist (top level)")
    parser.add_argument("--top-chains", help="the top flow's scan_chains.txt (top level)")
    parser.add_argument("--out", help="build folder (default build/sim/scan-LEVEL)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    out = Path(args.out or sim.ROOT / "build" / "sim" / f"scan-{args.level}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    verilator = sim.need_tool("verilator")

    # read the lane netlist and its chains
    sim.step(f"reading {args.lane}")
    lane = sim.Netlist(args.lane)
    if lane.module != "volute_lane":
        sim.fail(f"{args.lane} holds module {lane.module}, not volute_lane")
    lane_chains = read_chains(args.lane_chains)
    if sorted(lane_chains) != list(range(LANE_CHAINS)):
        sim.fail(f"the lane chain list has scan_in bits {sorted(lane_chains)}, expected 0 and 1")
    check_membership(lane, lane_chains, "lane")
    lengths = [len(lane_chains[bit]) for bit in range(LANE_CHAINS)]
    netlists = [lane]

    # read the top netlist and its own chains; the lane chains reach bits 0 to 7
    if args.level == "top":
        if not args.top or not args.top_chains:
            sim.fail("the top level needs --top and --top-chains")
        sim.step(f"reading {args.top}")
        top = sim.Netlist(args.top)
        if top.module != "volute_rtx":
            sim.fail(f"{args.top} holds module {top.module}, not volute_rtx")
        lanes = [name for master, name, _ in top.instances if master == "volute_lane"]
        if len(lanes) != LANES:
            sim.fail(f"{args.top} has {len(lanes)} volute_lane instances, expected {LANES}")
        top_chains = read_chains(args.top_chains)
        own_bits = list(range(LANES * LANE_CHAINS, TOP_CHAINS))
        if sorted(top_chains) != own_bits:
            sim.fail(f"the top chain list has scan_in bits {sorted(top_chains)}, expected {own_bits}")
        check_membership(top, top_chains, "top")
        lengths = lengths * LANES + [len(top_chains[bit]) for bit in own_bits]
        clamp_force(top, top_chains, out / "clamp_force.svh")
        netlists.append(top)
        bench = sim.SIGNOFF_TB / "scan_shift_top_tb.sv"
    else:
        bench = sim.SIGNOFF_TB / "scan_shift_lane_tb.sv"
    passes = 4 if args.level == "top" else 1
    sim.step("expected chain lengths: " + ", ".join(f"{bit}:{length}" for bit, length in enumerate(lengths)))

    # build the bench with Verilator
    sources = sim.model_files(out, netlists) + [netlist.path for netlist in netlists]
    top_module = bench.stem
    command = [verilator, "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               f"-I{sim.SIGNOFF_TB}", f"-I{out}", "--top-module", top_module, "--Mdir", out / "obj",
               "-o", top_module, bench] + sources
    sim.run_logged(command, out / "build.log", args.timeout)

    # shift
    plusargs = [f"+length{bit}={length}" for bit, length in enumerate(lengths)]
    lines = sim.run_logged([out / "obj" / top_module] + plusargs, out / "run.log", args.timeout, echo=("SCAN",))
    results = []
    for line in lines:
        if line.startswith("SCAN ERROR"):
            sim.fail(line)
        if line.startswith("SCAN RESULT"):
            results.append(line)
    chain_lines = [line for line in lines if line.startswith("SCAN chain")]
    expected_lines = len(lengths) * passes - (3 if args.level == "top" else 0)
    if len(results) != 1 or len(chain_lines) != expected_lines:
        sim.fail(f"the bench printed {len(chain_lines)} chain results and {len(results)} verdicts, "
                 f"expected {expected_lines} and 1")
    misses = [line for line in chain_lines if "MISS" in line]
    if results[0].startswith("SCAN RESULT pass") and not misses:
        print(f"SCAN SHIFT PASS {args.level}: {len(lengths)} of {len(lengths)} chains, "
              f"{sum(lengths)} flops, {passes} passes", flush=True)
        return 0
    print(f"SCAN SHIFT FAIL {args.level}: {len(misses)} chain misses", flush=True)
    return 1


if __name__ == "__main__":
    sim.main_wrapper(main, "SCAN SHIFT")
