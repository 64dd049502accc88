#!/usr/bin/env python3
# Power-down four-state simulation

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb" / "signoff"))
import sim_netlist as sim  # noqa: E402

LANES = 4
LANE_OUTPUTS = ("in_ready", "out_valid", "out_data", "out_beat", "out_slot", "out_bytes", "out_last",
                "out_status", "sts_idle", "sts_reload_done", "sts_block_end", "sts_error", "scan_out")
LANE_OUTPUT_BITS = 1 + 1 + 128 + 2 + 5 + 7 + 1 + 1 + 1 + 1 + 1 + 1 + 2

# lane SRAMs and their words, by macro; the RTL paths are those of volute_lane.sv and its wrappers
LANE_MEMORIES = {"fakeram7_256x32": 256, "fakeregfile_128x64": 128}
LANE_RTL_MEMORIES = [("u_program_memory.u_ram", 256), ("u_fixed_even.u_ram", 128), ("u_fixed_odd.u_ram", 128),
                     ("u_string_even.u_ram", 128), ("u_string_odd.u_ram", 128)]


def split_nets(expression):
    """The bit nets of a port connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    return [part for part in parts if part]


def one_instance(netlist, master):
    found = [name for kind, name, _ in netlist.instances if kind == master]
    if len(found) != 1:
        sim.fail(f"{netlist.path}: expected one {master}, found {len(found)}")
    return found[0]


def write_hooks(path, top, lane):
    """Tasks that turn the rail off and on, and that load the top's SRAMs."""
    lanes = [(name, pins) for master, name, pins in top.instances if master == "volute_lane"]
    if sorted(name for name, _ in lanes) != [f"u_lane{i}" for i in range(LANES)]:
        sim.fail(f"{top.path}: lane instances {[name for name, _ in lanes]}, expected u_lane0 to u_lane3")
    forced = []
    for name, pins in sorted(lanes):
        bits = 0
        for port in LANE_OUTPUTS:
            if port not in pins:
                sim.fail(f"{top.path}: {name}.{port} is not connected")
            for net in split_nets(pins[port]):
                if re.match(r"^\d+'[bh]", net):
                    sim.fail(f"{top.path}: {name}.{port} drives a constant {net}")
                forced.append("dut." + sim.verilog_name(net))
                bits += 1
        if bits != LANE_OUTPUT_BITS:
            sim.fail(f"{top.path}: {name} has {bits} output bits connected, expected {LANE_OUTPUT_BITS}")

    # lane state: every flop of a lane netlist, and the SRAM contents at either level
    flop_outputs = []
    memories = []
    for index in range(LANES):
        scope = f"dut.u_lane{index}"
        if lane is None:
            memories += [(f"{scope}.{path}.memory", words) for path, words in LANE_RTL_MEMORIES]
            continue
        flop_outputs += [f"{scope}.{sim.verilog_name(name)}.{pin}" for _, name, pin, _ in lane.flops()]
        for master, name, _ in lane.instances:
            if master in LANE_MEMORIES:
                memories.append((f"{scope}.{sim.verilog_name(name)}.memory", LANE_MEMORIES[master]))
    if len(memories) != LANES * len(LANE_RTL_MEMORIES):
        sim.fail(f"found {len(memories)} lane SRAMs, expected {LANES * len(LANE_RTL_MEMORIES)}")

    schema = one_instance(top, "fakeram_256x64")
    table = one_instance(top, "fakeram7_128x64")
    with open(path, "w") as handle:
        handle.write("// Power-down hooks, written by scripts/signoff/powerdown.py\n")
        handle.write("task automatic rail_off();\n")
        for net in forced:
            handle.write(f"  force {net} = 1'bx;\n")
        for output in flop_outputs:
            handle.write(f"  force {output} = 1'bx;\n")
        for memory, words in memories:
            handle.write(f"  for (int i = 0; i < {words}; i++)\n    {memory}[i] = 'x;\n")
        handle.write("endtask\n\ntask automatic rail_on();\n")
        for net in forced + flop_outputs:
            handle.write(f"  release {net};\n")
        handle.write("endtask\n\n")
        handle.write("task automatic load_schema_word(int word, logic [63:0] value);\n"
                     f"  dut.{sim.verilog_name(schema)}.memory[word] = value;\nendtask\n\n")
        handle.write("task automatic load_descriptor(int entry, logic [63:0] value);\n"
                     f"  dut.{sim.verilog_name(table)}.memory[entry] = value;\nendtask\n\n")
        handle.write('`include "powerdown_flops.svh"\n')
    sim.step(f"rail off: {len(forced)} lane output bits, {len(flop_outputs)} lane flops and "
             f"{len(memories)} lane SRAMs go unknown")


def main():
    parser = argparse.ArgumentParser(
        description="Power the lanes down and up in Icarus with their outputs unknown while the rail is off.")
    parser.add_argument("--top", required=True, help="volute_rtx netlist")
    parser.add_argument("--lane", required=True, help="volute_lane netlist, or 'rtl'")
    parser.add_argument("--case", default="tests/cases/power", help="case folder from tests/gen_cases.py")
    parser.add_argument("--off-cycles", type=int, default=100, help="core cycles with the rail off")
    parser.add_argument("--keep-rail", action="store_true",
                        help="control run: the lane outputs stay driven while the rail is off")
    parser.add_argument("--out", help="build folder (default build/sim/powerdown)")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    out = Path(args.out or sim.ROOT / "build" / "sim" / "powerdown").resolve()
    out.mkdir(parents=True, exist_ok=True)
    iverilog = sim.need_tool("iverilog")
    vvp = sim.need_tool("vvp")
    case = (sim.ROOT / args.case).resolve() if not Path(args.case).is_absolute() else Path(args.case)
    for name in ("input", "lines", "status", "schema", "sync", "slots", "meta"):
        sim.need_file(case / f"{name}.hex", "case file")

    # netlists
    sim.step(f"reading {args.top}")
    top = sim.Netlist(args.top)
    if top.module != "volute_rtx":
        sim.fail(f"{args.top} holds module {top.module}, not volute_rtx")
    netlists = [top]
    lane = None
    rtl = []
    if args.lane == "rtl":
        rtl = sim.design_sources("lane")
        sim.step("lanes from RTL: their SRAMs go unknown with the rail, their flops keep the reset state")
    else:
        sim.step(f"reading {args.lane}")
        lane = sim.Netlist(args.lane)
        if lane.module != "volute_lane":
            sim.fail(f"{args.lane} holds module {lane.module}, not volute_lane")
        netlists.append(lane)
    flops = sim.flop_include(top, out / "powerdown_flops.svh", "dut", "top_flops")
    sim.step(f"top: {len(flops)} flops watched")
    write_hooks(out / "powerdown_hooks.svh", top, lane)
    if args.keep_rail:
        sim.step("control run: nothing goes unknown while the rail is off")
    models = sim.model_files(out, netlists, rtl)

    # compile and run
    image = out / "powerdown.vvp"
    package = sim.need_file(sim.ROOT / "tb" / "volute_rtx_tb_pkg.sv", "testbench package")
    command = [iverilog, "-g2012", "-o", image, "-s", "powerdown_tb", f"-I{out}", package,
               sim.SIGNOFF_TB / "powerdown_tb.sv"] + models + rtl + [netlist.path for netlist in netlists]
    sim.run_logged(command, out / "compile.log", args.timeout)
    plusargs = [f"+case={case}", f"+off_cycles={args.off_cycles}"] + (["+keep_rail"] if args.keep_rail else [])
    lines = sim.run_logged([vvp, "-n", image] + plusargs, out / "run.log", args.timeout, echo=("POWERDOWN",),
                           cwd=sim.ROOT)

    # group the flops that turned unknown by register
    groups = {}
    for line in lines:
        match = re.match(r"XFLOP (\S+) at cycle (\d+)", line)
        if match:
            register = re.sub(r"\[\d+\]", "[]", match.group(1)).split("$")[0]
            first, count = groups.get(register, (int(match.group(2)), 0))
            groups[register] = (min(first, int(match.group(2))), count + 1)
    for register, (first, count) in sorted(groups.items(), key=lambda item: item[1]):
        print(f"POWERDOWN unknown from cycle {first}: {register} ({count} flops)", flush=True)

    # verdict
    results = [line for line in lines if line.startswith("POWERDOWN RESULT")]
    if len(results) != 1 or not re.match(r"POWERDOWN RESULT (pass|fail)", results[0]):
        sim.fail(f"no verdict in {out / 'run.log'}")
    figure = [line for line in lines if line.startswith("POWERDOWN FIGURE")]
    if results[0].startswith("POWERDOWN RESULT pass"):
        if len(figure) != 1:
            sim.fail("the run passed without its figure line")
        numbers = re.findall(r"\d+", figure[0])
        print(f"POWERDOWN PASS: {numbers[0]} of {numbers[1]} lines and {numbers[2]} of {numbers[3]} status lines "
              f"match the model after the reload, no top output or top flop went unknown", flush=True)
        return 0
    misses = re.findall(r"fail (\d+) misses", results[0])
    print(f"POWERDOWN FAIL: {misses[0] if misses else '?'} misses", flush=True)
    return 1


if __name__ == "__main__":
    sim.main_wrapper(main, "POWERDOWN")
