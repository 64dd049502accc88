#!/usr/bin/env python3
# SLVT share of a level

import argparse
import collections
import os
import re
import sys

import odb

# Physical-only cells leave the count: taps, fill and decap (both CORE SPACER in ASAP7).
# Macros (SRAMs and hardened lanes) are no standard cells and leave it too.
COUNTED_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
LEFT_OUT_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "BLOCK"}
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def finish(passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} slvt_share: {figure}")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser(description="SLVT instances over all standard cells of one level")
parser.add_argument("database", help="the level's .odb, e.g. 6_final.odb")
parser.add_argument("--level", required=True, help="name printed with the figure")
parser.add_argument("--limit-pct", type=float, default=25.0)
args = parser.parse_args()

# Read the database
print(f"slvt_share: reading {args.database}")
if not os.path.isfile(args.database):
    finish(False, f"{args.level}: no file {args.database}")
database = odb.dbDatabase.create()
try:
    odb.read_db(database, args.database)
except Exception as error:
    finish(False, f"{args.level}: cannot read {args.database}: {error}")
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    finish(False, f"{args.level}: {args.database} holds no design")
block = chip.getBlock()

# Count instances by type and flavor
counted = collections.Counter()
left_out = collections.Counter()
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind in LEFT_OUT_TYPES:
        left_out[kind] += 1
        continue
    if kind not in COUNTED_TYPES:
        unknown.append(f"{inst.getName()} ({master.getName()}, {kind})")
        continue
    match = re.fullmatch(r".+_ASAP7_75t_(SL|L|R|SRAM)", master.getName())
    if not match:
        unknown.append(f"{inst.getName()} ({master.getName()})")
        continue
    counted[FLAVORS[match.group(1)]] += 1

for kind, number in sorted(left_out.items()):
    print(f"slvt_share: left out {number:7d} {kind}")
if unknown:
    for line in unknown[:20]:
        print(f"slvt_share: no flavor for {line}")
    finish(False, f"{args.level}: {len(unknown)} instances of unknown class or flavor")

total = sum(counted.values())
if total == 0:
    finish(False, f"{args.level}: no standard cells in {args.database}")
for flavor in ("SLVT", "LVT", "RVT", "SRAM"):
    print(f"slvt_share: {flavor:4s} {counted[flavor]:7d} {100.0 * counted[flavor] / total:6.2f}%")

share = 100.0 * counted["SLVT"] / total
figure = f"{args.level}: {share:.2f}% SLVT ({counted['SLVT']} of {total} cells), limit {args.limit_pct:g}%"
finish(share <= args.limit_pct, figure)
