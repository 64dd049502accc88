#!/usr/bin/env python3
# Flat timing of the whole design

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_sta

MODES = ["func=constraints/volute_rtx.sdc", "lanes_off=constraints/volute_rtx_lanes_off.sdc",
         "scan_shift=constraints/volute_rtx_scan.sdc"]
FIGURES = ["setup_wns_ns", "setup_tns_ns", "setup_failing", "hold_wns_ns", "hold_tns_ns", "hold_failing",
           "boundary_setup_wns_ns", "boundary_hold_wns_ns"]

check = flat_sta.Check("flat_timing")
parser = flat_sta.base_parser("setup and hold of the top and the four lanes read flat, one mode and corner a session")
flat_sta.add_design_arguments(parser, ["SS", "FF"], MODES)
parser.add_argument("--limit-ns", type=float, default=0.0, help="least slack allowed")
args = parser.parse_args()

modes = flat_sta.parse_modes(check, args.mode, MODES)
flat_sta.require_files(check, [args.top_netlist, args.lane_netlist] + list(modes.values()))
results = flat_sta.run_sessions(check, args, Path(__file__).resolve().parent / "flat_timing.tcl", modes, args.corners)

# Collect each session's figures
table = []
worst = {}
for (mode, corner), lines in sorted(results.items()):
    if lines is None:
        continue
    figures = {}
    for fields in lines:
        if fields[0] in FIGURES and len(fields) == 2:
            figures[fields[0]] = flat_sta.number(check, fields[1], f"{mode} {corner} {fields[0]}")
        elif fields[0].endswith("_path") and len(fields) == 4:
            check.note(f"{mode} {corner} {fields[0]}: {fields[1]} ns, {fields[2]} to {fields[3]}")
        else:
            check.fail(f"{mode} {corner}: cannot read result line {' '.join(fields)!r}")
    missing = [name for name in FIGURES if figures.get(name) is None]
    if missing:
        check.fail(f"{mode} {corner}: no figure {', '.join(missing)}")
        continue
    table.append((mode, corner, figures))
    for side in ("setup", "hold"):
        key = f"{side}_wns_ns"
        if key not in worst or figures[key] < worst[key][0]:
            worst[key] = (figures[key], mode, corner)
        if figures[key] < args.limit_ns:
            check.fail(f"{mode} {corner}: {side} WNS {figures[key]:.4f} ns, TNS {figures[f'{side}_tns_ns']:.4f} ns, "
                       f"{figures[f'{side}_failing']:.0f} endpoints below {args.limit_ns:g} ns")

# Print the table
check.note(f"{'mode':<11s} {'corner':<6s} {'setup WNS':>10s} {'TNS':>10s} {'hold WNS':>10s} {'TNS':>10s} "
           f"{'boundary setup':>15s} {'boundary hold':>14s}  (ns)")
for mode, corner, figures in table:
    check.note(f"{mode:<11s} {corner:<6s} {figures['setup_wns_ns']:10.4f} {figures['setup_tns_ns']:10.4f} "
               f"{figures['hold_wns_ns']:10.4f} {figures['hold_tns_ns']:10.4f} "
               f"{figures['boundary_setup_wns_ns']:15.4f} {figures['boundary_hold_wns_ns']:14.4f}")
expected = len(modes) * len(args.corners)
if len(table) != expected:
    check.fail(f"{len(table)} of {expected} sessions gave figures")

if len(worst) == 2:
    setup, hold = worst["setup_wns_ns"], worst["hold_wns_ns"]
    check.finish(f"setup WNS {setup[0]:.4f} ns ({setup[1]} {setup[2]}), hold WNS {hold[0]:.4f} ns ({hold[1]} {hold[2]}), "
                 f"limit {args.limit_ns:g} ns")
check.finish("no figures")
