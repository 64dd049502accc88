#!/usr/bin/env python3
# Lane and L utilization, and channel widths

import argparse
import os
import sys

import odb

# Fill and decap (CORE SPACER) are left out of the cell area, and taps stay in it.
SPACER = "CORE_SPACER"
CORE_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_WELLTAP"}
failures = []


def note(message):
    print(f"utilization: {message}")


def fail(message):
    failures.append(message)
    print(f"utilization: FAIL {message}")


def finish(figure):
    passed = not failures
    print(f"{'PASS' if passed else 'FAIL'} utilization: {figure}")
    sys.exit(0 if passed else 1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
        finish("a database is missing")
    note(f"reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
        finish("a database is empty")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def box_area(corners):
    return (corners[2] - corners[0]) * (corners[3] - corners[1])


def polygon_points(block, polygon):
    points = [(microns(block, p.getX()), microns(block, p.getY())) for p in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def polygon_area(points):
    twice = 0.0
    for index, (x, y) in enumerate(points):
        next_x, next_y = points[(index + 1) % len(points)]
        twice += x * next_y - next_x * y
    return abs(twice) / 2.0


def corners_only(points):
    """Drops the points that lie on a straight edge, which the core polygon has at every row."""
    kept = []
    count = len(points)
    for index, (x, y) in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % count]
        if (x - before[0]) * (after[1] - y) - (y - before[1]) * (after[0] - x) != 0:
            kept.append((x, y))
    return kept


def reflex_corners(points):
    """Corners where the outline turns against its own direction (the L's inner corner)."""
    count = len(points)
    signed = sum(points[i][0] * points[(i + 1) % count][1] - points[(i + 1) % count][0] * points[i][1]
                 for i in range(count))
    found = []
    for index, (x, y) in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % count]
        turn = (x - before[0]) * (after[1] - y) - (y - before[1]) * (after[0] - x)
        if turn * signed < 0:
            found.append((x, y))
    return found


def cell_areas(block):
    """Standard cell area (taps in, fill out) and macro area, by master class."""
    cells = 0.0
    macros = {}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if kind == SPACER:
            continue
        if kind in CORE_TYPES:
            cells += area
        elif kind == "BLOCK":
            macros[inst.getName()] = (master.getName(), box(block, inst.getBBox()))
        else:
            unknown.add(f"{master.getName()} ({kind})")
    for name in sorted(unknown):
        fail(f"instance class not known: {name}")
    return cells, macros


parser = argparse.ArgumentParser(description="utilization of the lane and of the L, and the channels between the lanes")
parser.add_argument("--lane", required=True, help="the lane's database, e.g. its 6_final.odb")
parser.add_argument("--top", required=True, help="the top's database, e.g. its 6_final.odb")
parser.add_argument("--lane-master", default="volute_lane")
parser.add_argument("--lanes", type=int, default=4, help="lane instances expected in the top")
parser.add_argument("--max-channel-um", type=float, default=12.0)
args = parser.parse_args()

# Lane core
lane = read_block(args.lane)
lane_core = box(lane, lane.getCoreArea())
lane_core_area = box_area(lane_core)
lane_cells, lane_macros = cell_areas(lane)
lane_macro_area = sum(box_area(corners) for _, corners in lane_macros.values())
if lane_core_area <= 0 or lane_cells <= 0:
    fail(f"lane: core {lane_core_area:.1f} um2 and cells {lane_cells:.1f} um2 give no figure")
    finish("no lane figure")
lane_utilization = 100.0 * (lane_cells + lane_macro_area) / lane_core_area
lane_cell_utilization = 100.0 * lane_cells / (lane_core_area - lane_macro_area)
note(f"lane core {lane_core[2] - lane_core[0]:.2f} x {lane_core[3] - lane_core[1]:.2f} um, {lane_core_area:.1f} um2")
note(f"lane cells {lane_cells:.1f} um2, {len(lane_macros)} macros {lane_macro_area:.1f} um2")
note(f"lane utilization {lane_utilization:.1f}% (cells and macros over the core)")
note(f"lane cell utilization {lane_cell_utilization:.1f}% (cells over the core less the macros)")

# L outline
top = read_block(args.top)
die = corners_only(polygon_points(top, top.getDieAreaPolygon()))
core = corners_only(polygon_points(top, top.getCoreAreaPolygon()))
inner = reflex_corners(die)
if len(die) != 6 or len(inner) != 1:
    fail(f"top: the die has {len(die)} corners and {len(inner)} inner corners, an L has 6 and 1")
    finish("the top is no L")
notch_x, band_top = inner[0]
die_box = box(top, top.getDieArea())
core_area = polygon_area(core)
note(f"L die {polygon_area(die):.1f} um2 of a {box_area(die_box):.1f} um2 bounding box, core {core_area:.1f} um2")
note(f"L inner corner at x {notch_x:.3f}, y {band_top:.3f} um")

# L utilization
top_cells, top_macros = cell_areas(top)
lanes = {name: corners for name, (master, corners) in top_macros.items() if master == args.lane_master}
srams = {name: corners for name, (master, corners) in top_macros.items() if master != args.lane_master}
if len(lanes) != args.lanes:
    fail(f"top: {len(lanes)} instances of {args.lane_master}, expected {args.lanes}")
    finish("lanes missing")
lane_area = sum(box_area(corners) for corners in lanes.values())
sram_area = sum(box_area(corners) for corners in srams.values())
whole = 100.0 * (top_cells + sram_area + lane_area) / core_area
own = 100.0 * (top_cells + sram_area) / (core_area - lane_area)
bounding = 100.0 * (top_cells + sram_area + lane_area) / box_area(box(top, top.getCoreArea()))
note(f"top cells {top_cells:.1f} um2, {len(srams)} SRAMs {sram_area:.1f} um2, {len(lanes)} lanes {lane_area:.1f} um2")
note(f"L utilization {whole:.1f}% (cells, SRAMs and lanes over the L's core)")
note(f"L top-logic utilization {own:.1f}% (cells and SRAMs over the L's core less the lanes)")
note(f"for comparison, {bounding:.1f}% over the core's bounding box")
for name, corners in sorted(lanes.items()):
    note(f"{name} at ({corners[0]:.3f}, {corners[1]:.3f}) to ({corners[2]:.3f}, {corners[3]:.3f}), "
         f"utilization {lane_utilization:.1f}% from the lane database")

# Channels between lanes and to the band
channels = []
for name, corners in sorted(lanes.items()):
    right = [other[0] - corners[2] for other_name, other in lanes.items()
             if other_name != name and other[0] >= corners[2] and other[1] < corners[3] and corners[1] < other[3]]
    above = [other[1] - corners[3] for other_name, other in lanes.items()
             if other_name != name and other[1] >= corners[3] and other[0] < corners[2] and corners[0] < other[2]]
    below = [other_name for other_name, other in lanes.items()
             if other_name != name and other[3] <= corners[1] and other[0] < corners[2] and corners[0] < other[2]]
    if right:
        channels.append((f"{name} to the lane east of it", min(right)))
    if above:
        channels.append((f"{name} to the lane north of it", min(above)))
    if not below:
        channels.append((f"{name} to the band", corners[1] - band_top))
if not channels:
    fail("no channel found between the lanes")
for label, width in channels:
    if width < 0:
        fail(f"{label}: overlaps by {-width:.3f} um")
    elif width > args.max_channel_um:
        fail(f"{label}: {width:.3f} um, over {args.max_channel_um:g} um")
    else:
        note(f"channel {label}: {width:.3f} um")
column_east = max(corners[2] for corners in lanes.values())
note(f"lane column to the notch: {notch_x - column_east:.3f} um (not a channel between partitions)")

widest = max(width for _, width in channels)
finish(f"lane {lane_utilization:.1f}%, L {whole:.1f}% ({own:.1f}% top logic), widest channel {widest:.3f} um "
       f"of {args.max_channel_um:g} um")
