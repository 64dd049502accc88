#!/usr/bin/env python3
# Four-state reset check

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tb" / "signoff"))
import sim_netlist as sim  # noqa: E402

ORDERS = ("together", "core_first", "apb_first")


def main():
    parser = argparse.ArgumentParser(
        description="Reset the top from all flops unknown in Icarus and check that no control output stays unknown.")
    parser.add_argument("--top", required=True, help="volute_rtx netlist, or 'rtl' for design.json's sources")
    parser.add_argument("--lane", required=True, help="volute_lane netlist, or 'rtl'")
    parser.add_argument("--orders", default=",".join(ORDERS),
                        help="reset orders to run: " + ", ".join(ORDERS))
    parser.add_argument("--out", help="build folder (default build/sim/xreset)")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    out = Path(args.out or sim.ROOT / "build" / "sim" / "xreset").resolve()
    out.mkdir(parents=True, exist_ok=True)
    iverilog = sim.need_tool("iverilog")
    vvp = sim.need_tool("vvp")
    orders = args.orders.split(",")
    for order in orders:
        if order not in ORDERS:
            sim.fail(f"unknown reset order {order}")

    # sources: netlists or RTL for each level
    netlists = []
    sources = []
    defines = []
    if args.top == "rtl":
        if args.lane != "rtl":
            sim.fail("an RTL top takes RTL lanes: give --lane rtl")
        sources += sim.design_sources("top")
        sim.step("top and lanes from RTL")
    else:
        sim.step(f"reading {args.top}")
        top = sim.Netlist(args.top)
        if top.module != "volute_rtx":
            sim.fail(f"{args.top} holds module {top.module}, not volute_rtx")
        netlists.append(top)
        flops = sim.flop_include(top, out / "xreset_flops.svh", "dut", "top_flops")
        defines.append("-DXRESET_FLOPS")
        sim.step(f"top: {len(flops)} flops")
        if args.lane == "rtl":
            sources += sim.design_sources("lane")
        else:
            sim.step(f"reading {args.lane}")
            lane = sim.Netlist(args.lane)
            if lane.module != "volute_lane":
                sim.fail(f"{args.lane} holds module {lane.module}, not volute_lane")
            netlists.append(lane)
        sources += [netlist.path for netlist in netlists]
    sim.step(f"lanes from {'RTL' if args.lane == 'rtl' or args.top == 'rtl' else args.lane}")
    models = sim.model_files(out, netlists, [path for path in sources if str(path).endswith(".sv")])

    # compile once, run each order from all flops unknown
    image = out / "xreset.vvp"
    command = [iverilog, "-g2012", "-o", image, "-s", "xreset_tb", f"-I{out}", f"-I{sim.SIGNOFF_TB}"] + defines
    command += [sim.SIGNOFF_TB / "xreset_tb.sv"] + models + sources
    sim.run_logged(command, out / "compile.log", args.timeout)

    passed = 0
    controls = None
    for order in orders:
        sim.step(f"order {order}")
        lines = sim.run_logged([vvp, "-n", image, f"+order={order}"], out / f"run_{order}.log", args.timeout,
                               echo=("XRESET",))
        if f"XRESET order {order}" not in lines:
            sim.fail(f"order {order}: the bench did not take the order")
        results = [line for line in lines if line.startswith("XRESET RESULT")]
        if any(line.startswith("XRESET ERROR") for line in lines):
            sim.fail(f"order {order}: the bench stopped")
        if len(results) != 1 or not re.match(r"XRESET RESULT (pass|fail) ", results[0]):
            sim.fail(f"order {order}: no verdict in {out / f'run_{order}.log'}")
        checking = [re.match(r"XRESET checking (\d+) control outputs", line) for line in lines]
        checking = [match for match in checking if match]
        if len(checking) != 1:
            sim.fail(f"order {order}: the bench never opened its check window")
        controls = int(checking[0].group(1))
        if results[0].startswith("XRESET RESULT pass"):
            passed += 1

    if passed == len(orders):
        print(f"XRESET PASS: {controls} control outputs known after reset in {passed} of {len(orders)} orders",
              flush=True)
        return 0
    print(f"XRESET FAIL: {len(orders) - passed} of {len(orders)} reset orders leave a control output unknown",
          flush=True)
    return 1


if __name__ == "__main__":
    sim.main_wrapper(main, "XRESET")
