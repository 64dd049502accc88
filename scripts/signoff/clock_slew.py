#!/usr/bin/env python3
# Clock-path slew against the SDC's limit

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_sta

MODES = ["func=constraints/volute_rtx.sdc", "lanes_off=constraints/volute_rtx_lanes_off.sdc",
         "scan_shift=constraints/volute_rtx_scan.sdc"]

check = flat_sta.Check("clock_slew")
parser = flat_sta.base_parser("slew at every clock-network pin of the flat design, against set_max_transition -clock_path")
flat_sta.add_design_arguments(parser, ["SS", "FF", "TT"], MODES)
args = parser.parse_args()

modes = flat_sta.parse_modes(check, args.mode, MODES)
flat_sta.require_files(check, [args.top_netlist, args.lane_netlist] + list(modes.values()))
results = flat_sta.run_sessions(check, args, Path(__file__).resolve().parent / "clock_slew.tcl", modes, args.corners)

# Read each session
judged = 0
worst_overall = None
for (mode, corner), lines in sorted(results.items()):
    if lines is None:
        continue
    limits, worst, pins, over = {}, [], None, None
    for fields in lines:
        kind = fields[0]
        if kind == "limit" and len(fields) == 3:
            limits[fields[1]] = flat_sta.number(check, fields[2], f"{mode} {corner} limit")
        elif kind == "worst" and len(fields) == 5:
            worst.append((fields[1], fields[2], flat_sta.number(check, fields[3], f"{mode} {corner} slew"), fields[4]))
        elif kind == "over" and len(fields) == 5:
            check.fail(f"{mode} {corner} {fields[1]}: {fields[2]} ps over {fields[3]} ps at {fields[4]}")
        elif kind == "pins" and len(fields) == 2:
            pins = flat_sta.number(check, fields[1], f"{mode} {corner} pins")
        elif kind == "over_count" and len(fields) == 2:
            over = flat_sta.number(check, fields[1], f"{mode} {corner} count")
        else:
            check.fail(f"{mode} {corner}: cannot read result line {' '.join(fields)!r}")
    if not pins or over is None or not worst:
        check.fail(f"{mode} {corner}: no clock pins measured")
        continue
    if over:
        check.fail(f"{mode} {corner}: {over:.0f} clock pins over their limit")
    check.note(f"{mode} {corner}: {pins:.0f} clock-network pins, limits "
               f"{', '.join(f'{name} {value:g} ps' for name, value in sorted(limits.items())) or 'none'}")
    for tree, clock, slew, pin in sorted(worst):
        limit = limits.get(clock)
        check.note(f"  {tree:8s} {clock:10s} worst {slew:7.2f} ps at {pin}"
                   + (f", limit {limit:g} ps" if limit is not None else ", no limit"))
        if limit is not None:
            judged += 1
            if worst_overall is None or slew - limit > worst_overall[0] - worst_overall[1]:
                worst_overall = (slew, limit, tree, clock, mode, corner)

expected = len(modes) * len(args.corners)
done = sum(1 for lines in results.values() if lines is not None)
if done != expected:
    check.fail(f"{done} of {expected} sessions gave figures")
if not judged and not check.failures:
    # The requirement binds only where an SDC limits clock-path slew.
    check.finish("N/A, no mode's SDC sets set_max_transition -clock_path; the worst slews are listed above")
if worst_overall:
    slew, limit, tree, clock, mode, corner = worst_overall
    check.finish(f"worst {slew:.2f} ps against {limit:g} ps ({tree} {clock}, {mode} {corner})")
check.finish("no figures")
