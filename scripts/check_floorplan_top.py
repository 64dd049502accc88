#!/usr/bin/env python3
# Top floorplan check

import argparse
import fnmatch
import re
import sys
import tomllib

import odb

TOP_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD", "VDD_LANE", "VSS"}
MAX_CHANNEL = 12.0
BUMP_PITCH = 50.0
PIN_SIDE = 4.0
EDGE_TOLERANCE = 0.3
CLAMP_REACH = 3.0
CLAMP_DEPTH = 6.0
SRAMS = {"fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64"}
NOTCH_PORTS = ["s_axis_*", "core_clk", "core_rst_n", "apb_clk", "apb_rst_n"]
SOUTH_PORTS = ["wr_*"]
NORTH_PORTS = ["apb_p*", "irq", "pm_*", "scan_*"]

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan_top: FAIL {message}")


def note(message):
    print(f"check_floorplan_top: {message}")


def read_make(path, names):
    """Reads the exported settings named; a named setting that is missing fails."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.split("\n"):
        match = re.match(r"^export\s+(\w+)\s*(?::=|\?=|=)\s*(.*)$", line.strip())
        if match and match.group(1) in names:
            settings[match.group(1)] = match.group(2).strip()
    for name in names:
        if name not in settings:
            fail(f"{path}: no setting {name}")
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return (microns(block, box.xMin()), microns(block, box.yMin()),
            microns(block, box.xMax()), microns(block, box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside_outline(box, outline):
    """True when a box lies inside the L: in the bounding box and clear of the notch."""
    width, height, notch_x, band = outline
    if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6:
        return False
    return not overlaps(box, (notch_x, band, width, height))


def check_outline(block, settings):
    points = [float(value) for value in settings["DIE_AREA"].split()]
    if len(points) != 12:
        fail(f"DIE_AREA has {len(points) // 2} corners, an L has 6")
        return None
    expected = {(round(points[i], 3), round(points[i + 1], 3)) for i in range(0, 12, 2)}
    polygon = block.getDieAreaPolygon().getPoints()
    found = {(round(microns(block, p.getX()), 3), round(microns(block, p.getY()), 3)) for p in polygon}
    if found != expected:
        fail(f"die outline {sorted(found)} is not DIE_AREA {sorted(expected)}")
    width = max(points[0::2])
    height = max(points[1::2])
    notch_x = float(settings["TOP_NOTCH_X"])
    band = float(settings["TOP_BAND_HEIGHT"])
    notch_area = (width - notch_x) * (height - band)
    note(f"outline: L in {width:.3f} x {height:.3f} um, notch {width - notch_x:.3f} x "
         f"{height - band:.3f} um ({100 * notch_area / (width * height):.0f}% of the box)")
    return width, height, notch_x, band


def check_instances(block, outline):
    width, height, notch_x, band = outline
    notch = (notch_x, band, width, height)
    count = 0
    for inst in block.getInsts():
        box = box_of(block, inst.getBBox())
        if overlaps(box, notch):
            fail(f"{inst.getName()} lies in the notch at {box}")
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            fail(f"{inst.getName()} is not placed")
        count += 1
    note(f"instances: {count} checked against the notch")


def check_lanes(block, settings):
    origins = settings["TOP_LANE_ORIGINS"].split()
    if len(origins) != 12:
        fail("TOP_LANE_ORIGINS does not name four lanes")
        return {}
    lanes = {}
    for index in range(0, 12, 3):
        name, x, y = origins[index], float(origins[index + 1]), float(origins[index + 2])
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != "volute_lane":
            fail(f"no lane instance {name}")
            continue
        box = box_of(block, inst.getBBox())
        if abs(box[0] - x) > 1e-3 or abs(box[1] - y) > 1e-3:
            fail(f"{name} at {box[0]:.3f} {box[1]:.3f}, planned at {x} {y}")
        if inst.getOrient() != "R0":
            fail(f"{name} is {inst.getOrient()}, its pins must face south")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        lanes[name] = box
    if len(lanes) != 4:
        return lanes

    # channels between the columns and the rows
    for west, east in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
        gap = lanes[east][0] - lanes[west][2]
        if not 0 < gap <= MAX_CHANNEL:
            fail(f"channel between {west} and {east} is {gap:.3f} um")
        else:
            note(f"channel {west} to {east}: {gap:.3f} um")
    for upper, lower in (("u_lane0", "u_lane2"), ("u_lane1", "u_lane3")):
        gap = lanes[upper][1] - lanes[lower][3]
        if not 0 < gap <= MAX_CHANNEL:
            fail(f"channel between {lower} and {upper} is {gap:.3f} um")
        else:
            note(f"channel {lower} to {upper}: {gap:.3f} um")
    return lanes


def pin_edge(inst, box):
    """The SRAM pins lie on the master's west edge, so MY and R180 turn them east."""
    if inst.getOrient() in ("MY", "R180"):
        return "east", (box[2], box[1], box[2] + PIN_SIDE, box[3])
    return "west", (box[0] - PIN_SIDE, box[1], box[0], box[3])


def check_macros(block, outline, core, lanes):
    width, height, notch_x, band = outline
    grid = block.getTech().getManufacturingGrid()
    macros = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = box_of(block, inst.getBBox())
        macros.append((inst, box))
        location = inst.getLocation()
        if location[0] % grid or location[1] % grid:
            fail(f"{inst.getName()} is off the manufacturing grid")
        if not inside_outline(box, outline):
            fail(f"{inst.getName()} lies outside the L")
    for index, (inst, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if overlaps(box, other_box):
                fail(f"{inst.getName()} overlaps {other.getName()}")

    # SRAMs in the band, pin edges facing free rows
    srams = [(inst, box) for inst, box in macros if inst.getMaster().getName() in SRAMS]
    if len(srams) != 4:
        fail(f"{len(srams)} SRAMs found, the top has 4")
    for inst, box in srams:
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if inst.getOrient() not in ("R0", "MY", "MX", "R180"):
            fail(f"{inst.getName()} is turned {inst.getOrient()}, which puts its M4 pins upright")
        if box[3] > band + 1e-6:
            fail(f"{inst.getName()} reaches above the band")
        side, front = pin_edge(inst, box)
        blocked = [other.getName() for other, other_box in macros if other is not inst and overlaps(front, other_box)]
        if blocked or front[0] < core[0] or front[2] > core[2]:
            fail(f"{inst.getName()} pins face {side} into {blocked or 'the core edge'}")
        else:
            note(f"{inst.getName()}: {inst.getOrient()}, pins face {side} onto rows")


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(base, p) for p in patterns)


def check_pins(block, outline):
    width, height, notch_x, band = outline
    counts = {"notch": 0, "south": 0, "north": 0}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for bpin in pins:
            for shape in bpin.getBoxes():
                box = box_of(block, shape)
                layer = shape.getTechLayer().getName()
                if int(layer[1:]) > int(TOP_LAYER[1:]):
                    fail(f"port {name} is on {layer}, above {TOP_LAYER}")
                if matches(name, NOTCH_PORTS):
                    side = "notch"
                    good = abs(box[3] - band) < EDGE_TOLERANCE and box[0] >= notch_x
                elif matches(name, SOUTH_PORTS):
                    side = "south"
                    good = abs(box[1]) < EDGE_TOLERANCE
                elif matches(name, NORTH_PORTS):
                    side = "north"
                    good = abs(box[3] - height) < EDGE_TOLERANCE and box[2] <= notch_x
                else:
                    fail(f"port {name} has no edge in the plan")
                    continue
                if not good:
                    fail(f"port {name} at {box} is not on the {side} edge")
                counts[side] += 1
    note("pins: " + ", ".join(f"{count} on the {side} edge" for side, count in counts.items()))


def check_layers(block, settings):
    if settings["MAX_ROUTING_LAYER"] != TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, signals stop at {TOP_LAYER}")
    shapes = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else None
                if layer in SUPPLY_LAYERS:
                    shapes += 1
                    if net.getName() not in SUPPLIES:
                        fail(f"net {net.getName()} has a shape on {layer}")
        if net.getWire() is not None and net.getSigType() not in ("POWER", "GROUND"):
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in SUPPLY_LAYERS:
                    fail(f"signal {net.getName()} is routed on {layer.getName()}")
                    break
    note(f"layers: {shapes} supply shapes on M8 and M9, signals up to {settings['MAX_ROUTING_LAYER']}")


def check_supplies(block, lanes):
    for name in SUPPLIES:
        net = block.findNet(name)
        if net is None or not net.isSpecial():
            fail(f"no supply net {name}")
    unconnected = 0
    for inst in block.getInsts():
        lane = inst.getName() in lanes
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            expected = "VSS" if kind == "GROUND" else ("VDD_LANE" if lane else "VDD")
            if net is None:
                unconnected += 1
                if unconnected <= 5:
                    fail(f"{inst.getName()}/{pin} has no supply")
            elif net.getName() != expected:
                fail(f"{inst.getName()}/{pin} is on {net.getName()}, not {expected}")
    if unconnected > 5:
        fail(f"{unconnected} supply pins have no net")
    note("supplies: lanes on VDD_LANE and VSS, every other cell on VDD and VSS")


def check_bumps(block, outline, path):
    width, height, notch_x, band = outline
    sites = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#") or text.startswith("site,"):
                continue
            fields = text.split(",")
            if len(fields) != 5 or fields[1] not in SUPPLIES:
                fail(f"{path}: line {number} not understood: {text}")
                continue
            sites.append((fields[0], fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
    if not sites:
        fail(f"{path}: no bump sites")
        return sites
    origin_x = min(site[2] for site in sites)
    origin_y = min(site[3] for site in sites)
    grid = {}
    for name, net, x, y, pad in sites:
        column = (x - origin_x) / BUMP_PITCH
        row = (y - origin_y) / BUMP_PITCH
        if abs(column - round(column)) > 1e-3 or abs(row - round(row)) > 1e-3:
            fail(f"bump {name} is off the {BUMP_PITCH} um grid")
            continue
        grid[(round(column), round(row))] = net
        pad_box = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
        if not inside_outline(pad_box, outline):
            fail(f"bump {name} pad leaves the L")
        if net == "VDD_LANE" and pad_box[1] < band:
            fail(f"bump {name} feeds VDD_LANE over the band")
        if net == "VDD" and pad_box[3] > band:
            fail(f"bump {name} feeds VDD over the lanes")

        # a pin of the net under the pad
        bterm = block.findBTerm(net)
        found = False
        if bterm is not None:
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    if shape.getTechLayer().getName() == "M9" and overlaps(box_of(block, shape), pad_box):
                        found = True
        if not found:
            fail(f"bump {name} has no M9 pin of {net} under its pad")

    # VSS between every pair of supplies
    for (column, row), net in grid.items():
        for neighbour in ((column + 1, row), (column, row + 1)):
            other = grid.get(neighbour)
            if other is not None and (net == "VSS") == (other == "VSS"):
                fail(f"bumps at {column},{row} and {neighbour} are {net} and {other}, not interleaved")
    counts = {net: sum(1 for site in sites if site[1] == net) for net in sorted(SUPPLIES)}
    note(f"bumps: {len(sites)} sites, " + ", ".join(f"{net} {count}" for net, count in counts.items()))
    return sites


def read_sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    sources = data.get("power", {}).get("sources")
    if not sources:
        fail(f"{path}: no [power.sources]")
        return {}
    return {net: sorted((point[0], round(point[1], 3), round(point[2], 3)) for point in points)
            for net, points in sources.items()}


def check_sources(block, sites, committed_path, built_path):
    committed = read_sources(committed_path)
    built = read_sources(built_path)
    if committed != built:
        fail(f"{committed_path} differs from the power grid's {built_path}: run make top-sources")
    for net, points in committed.items():
        shapes = []
        supply = block.findNet(net)
        if supply is None:
            fail(f"{committed_path}: no net {net}")
            continue
        for wire in supply.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M9":
                    shapes.append(box_of(block, box))
        for layer, x, y in points:
            if layer != "M9" or not any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in shapes):
                fail(f"feed point {layer} {x} {y} is not on an M9 strap of {net}")
    for name, net, x, y, pad in sites:
        inside = [p for p in committed.get(net, []) if abs(p[1] - x) <= pad / 2 and abs(p[2] - y) <= pad / 2]
        if len(inside) < 3:
            fail(f"bump {name} has {len(inside)} feed points, fewer than 3")
    note(f"sources: {sum(len(points) for points in committed.values())} feed points on M9, "
         "matching the power grid")


def check_utilization(block, outline, core_polygon, settings):
    limit = float(settings["PLACE_DENSITY"])
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    points = [float(value) for value in core_polygon.split()]
    core_area = 0.0
    for index in range(0, len(points), 2):
        x1, y1 = points[index], points[index + 1]
        x2, y2 = points[(index + 2) % len(points)], points[(index + 3) % len(points)]
        core_area += x1 * y2 - x2 * y1
    core_area = abs(core_area) / 2
    free = core_area - macros
    share = cells / free
    note(f"utilization: {cells:.0f} um2 of cells in {free:.0f} um2 of the L's core outside macros, "
         f"{100 * share:.1f}%")
    if share > limit:
        fail(f"utilization {100 * share:.1f}% is over the placement density {100 * limit:.0f}%")


def check_clamps(block, lanes):
    for lane in range(4):
        name = f"u_lane{lane}"
        if name not in lanes:
            continue
        lane_inst = block.findInst(name)
        bottom = lanes[name][1]
        prefix = f"g_lane\\[{lane}\\].u_clamp."
        count = 0
        for inst in block.getInsts():
            if not inst.getName().startswith(prefix):
                continue
            gate_input = inst.findITerm("A")
            if gate_input is None or gate_input.getNet() is None:
                continue
            pins = [i for i in gate_input.getNet().getITerms() if i.getInst().getName() == lane_inst.getName()]
            if not pins:
                continue
            count += 1
            pin_x = microns(block, pins[0].getAvgXY()[1])
            box = box_of(block, inst.getBBox())
            if abs((box[0] + box[2]) / 2 - pin_x) > CLAMP_REACH or not bottom - CLAMP_DEPTH <= box[1] < bottom:
                fail(f"clamp {inst.getName()} at {box} is not under its pin of {name} at x {pin_x:.3f}")
        if count == 0:
            fail(f"no clamp gates for {name}")
        else:
            note(f"clamps: {count} gates of {name} under its pins")
        # every load of a lane output is one of that lane's clamp gates
        others = []
        for iterm in lane_inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            for load in iterm.getNet().getITerms():
                if load.getInst().getName() == lane_inst.getName() or not load.isInputSignal():
                    continue
                if not load.getInst().getName().startswith(prefix):
                    others.append(f"{load.getInst().getName()} on {iterm.getMTerm().getName()}")
        if others:
            fail(f"{len(others)} loads of {name}'s outputs are not its clamp gates, first {sorted(others)[0]}")


def check_scan(block, settings):
    exclude = settings["SCAN_EXCLUDE"].split()
    enable = block.findBTerm("scan_en")
    enable_nets = set()
    if enable is None:
        fail("no port scan_en")
    else:
        enable_nets.add(enable.getNet().getName())
        # the port buffer's output
        for iterm in enable.getNet().getITerms():
            for other in iterm.getInst().getITerms():
                if other.isOutputSignal() and other.getNet() is not None:
                    enable_nets.add(other.getNet().getName())
    scan = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        excluded = any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude)
        if master.startswith("SDFH"):
            scan += 1
            if excluded:
                fail(f"{name} is in a chain, but SCAN_EXCLUDE keeps it out")
            si = inst.findITerm("SI")
            if si is None or si.getNet() is None:
                fail(f"scan flop {name} has no SI")
        elif master.startswith(("DFF", "ASYNC_DFF")) and not excluded:
            fail(f"flop {name} ({master}) is in no chain")
    chains = re.findall(r"\{([^}]*)\}", settings["SCAN_CHAINS"])
    for chain in chains:
        scan_in, scan_out, clock = chain.split()
        port = block.findBTerm(scan_out)
        if port is None or port.getNet() is None:
            fail(f"chain {scan_in} has no output {scan_out}")
            continue
        drivers = [i for i in port.getNet().getITerms() if i.isOutputSignal()]
        if not drivers or drivers[0].getInst().getMaster().getName().startswith("TIE"):
            fail(f"{scan_out} is not driven by a chain")
    note(f"scan: {scan} scan flops, {len(chains)} top chains")


def main():
    parser = argparse.ArgumentParser(
        description="Runs inside OpenROAD (openroad -python -exit), which provides odb; make top-check runs it.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--built-sources", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    settings = read_make(args.config, ["MAX_ROUTING_LAYER", "PLACE_DENSITY", "SCAN_EXCLUDE", "SCAN_CHAINS"])
    settings.update(read_make(args.outline, ["DIE_AREA", "CORE_AREA", "TOP_BAND_HEIGHT", "TOP_NOTCH_X",
                                             "TOP_LANE_ORIGINS"]))
    if failures:
        sys.exit(1)

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.placed)
    if db is None or db.getChip() is None:
        fail(f"cannot read {args.placed}")
        sys.exit(1)
    block = db.getChip().getBlock()
    note(f"reading {args.placed}")

    outline = check_outline(block, settings)
    if outline is None:
        sys.exit(1)
    core = box_of(block, block.getCoreArea())
    check_instances(block, outline)
    lanes = check_lanes(block, settings)
    check_macros(block, outline, core, lanes)
    check_pins(block, outline)
    check_layers(block, settings)
    check_supplies(block, lanes)
    sites = check_bumps(block, outline, args.bumps)
    check_sources(block, sites, args.sources, args.built_sources)
    check_utilization(block, outline, settings["CORE_AREA"], settings)
    check_clamps(block, lanes)
    check_scan(block, settings)

    if failures:
        print(f"check_floorplan_top: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan_top: all passed")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan_top: FAIL cannot finish: {error}")
        sys.exit(1)
