#!/usr/bin/env python3
# Clock insertion delay and skew at each level and across the lane boundary

import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_sta

MODES = ["func=constraints/volute_rtx.sdc"]

check = flat_sta.Check("clock_skew")
parser = flat_sta.base_parser("clock arrivals at the registers of the top and of each lane, and across their boundary")
flat_sta.add_design_arguments(parser, ["SS", "FF", "TT"], MODES)
parser.add_argument("--lane-clock", default="core_clk", help="the lane's clock port")
args = parser.parse_args()
os.environ["FLAT_LANE_CLOCK"] = args.lane_clock

modes = flat_sta.parse_modes(check, args.mode, MODES)
flat_sta.require_files(check, [args.top_netlist, args.lane_netlist] + list(modes.values()))
results = flat_sta.run_sessions(check, args, Path(__file__).resolve().parent / "clock_skew.tcl", modes, args.corners)

# Read each session: count, least, mean and greatest arrival in ps
worst_boundary = None
worst_spread = None
for (mode, corner), lines in sorted(results.items()):
    if lines is None:
        continue
    latencies, boundary, pins = {}, {}, {}
    for fields in lines:
        kind = fields[0]
        if kind in ("latency", "boundary") and len(fields) == 8:
            values = [flat_sta.number(check, text, f"{mode} {corner} {' '.join(fields[:4])}") for text in fields[4:]]
            if None in values:
                continue
            (latencies if kind == "latency" else boundary)[tuple(fields[1:4])] = values
        elif kind == "pin" and len(fields) == 5:
            pins[(fields[1], fields[2])] = flat_sta.number(check, fields[3], f"{mode} {corner} pin")
        else:
            check.fail(f"{mode} {corner}: cannot read result line {' '.join(fields)!r}")
    if not latencies or not boundary:
        check.fail(f"{mode} {corner}: no clock arrivals")
        continue

    check.note(f"{mode} {corner}: insertion delay from the clock port (ps)")
    check.note(f"  {'level':8s} {'clock':8s} {'sinks':9s} {'count':>6s} {'least':>8s} {'mean':>8s} {'most':>8s} "
               f"{'spread':>8s} {'own':>8s}")
    for (level, clock, sinks), (count, least, mean, most) in sorted(latencies.items()):
        own = f"{mean - pins[(level, clock)]:8.2f}" if (level, clock) in pins else ""
        check.note(f"  {level:8s} {clock:8s} {sinks:9s} {count:6.0f} {least:8.2f} {mean:8.2f} {most:8.2f} "
                   f"{most - least:8.2f} {own}")
        if sinks == "registers" and (worst_spread is None or most - least > worst_spread[0]):
            worst_spread = (most - least, level, clock, corner)
    for (lane, clock), value in sorted(pins.items()):
        check.note(f"  {lane} {clock} clock pin at {value:.2f} ps")

    check.note(f"{mode} {corner}: across the boundary, capture less launch arrival (ps)")
    for (lane, direction, part), (count, least, mean, most) in sorted(boundary.items()):
        check.note(f"  {lane} {direction + 's':7s} {part:8s} {count:6.0f} paths, least {least:8.2f}, "
                   f"mean {mean:8.2f}, most {most:8.2f}")
        if part == "skew":
            extreme = max(abs(least), abs(most))
            if worst_boundary is None or extreme > worst_boundary[0]:
                worst_boundary = (extreme, lane, direction, corner)

expected = len(modes) * len(args.corners)
done = sum(1 for lines in results.values() if lines is not None)
if done != expected:
    check.fail(f"{done} of {expected} sessions gave figures")
if worst_spread and worst_boundary:
    # No limit binds these figures: the SDCs set none, and the plan's port budgets count from
    # the mean arrival at each level, whose effect flat timing judges.
    check.finish(f"figures only; widest register spread {worst_spread[0]:.2f} ps ({worst_spread[1]} {worst_spread[2]}, "
                 f"{worst_spread[3]}), largest boundary skew {worst_boundary[0]:.2f} ps ({worst_boundary[1]} "
                 f"{worst_boundary[2]}s, {worst_boundary[3]})")
check.finish("no figures")
