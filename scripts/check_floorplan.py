#!/usr/bin/env python3
# Lane floorplan check
#
# Run it inside OpenROAD, which provides the odb module:
#   openroad -python -exit scripts/check_floorplan.py --config flow/lane/config.mk \
#       --floorplan build/lane/.../2_floorplan.odb --placed build/lane/.../3_place.odb

import argparse
import os
import re
import sys

import odb

UTILIZATION_TOLERANCE = 1.0
MAX_ASPECT = 1.6
TOP_LAYER = "M6"
PIN_LAYERS = {"M3", "M5"}
# logic room in front of a macro's pin edge, and the largest gap to the north or west core edge (um)
FACE_DEPTH = 10.0
EDGE_GAP = 2.16
SETTINGS = ["LANE_UTILIZATION", "LANE_ASPECT", "MACRO_HALO", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "SCAN_ENABLE", "SCAN_CHAINS", "PDN_TCL"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

failures = []
# listed misses: a row of the pending file whose key names a check of this script
OPEN_KEYS = {"utilization": "lane_floorplan_utilization"}
open_rows = {}
opened = set()


def fail(message, item=None):
    key = OPEN_KEYS.get(item)
    if key in open_rows:
        opened.add(key)
        print(f"check_floorplan: OPEN {message} [open: {open_rows[key]}]")
        return
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def read_open_rows(path):
    """Reads the rows of the pending file that this script's keys name."""
    with open(path) as handle:
        for line in handle:
            parts = line.split(None, 1)
            if parts and parts[0] in OPEN_KEYS.values():
                if len(parts) < 2 or len(parts[1].split()) < 3:
                    fail(f"{path}: row {parts[0]} gives no reason")
                    continue
                open_rows[parts[0]] = parts[1].strip()


def note(message):
    print(f"check_floorplan: {message}")


def read_settings(path):
    """Reads 'export NAME = value' lines; any other line fails."""
    settings = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    joined = []
    pending = ""
    for line in lines:
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    for number, line in enumerate(joined, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^export\s+(\w+)\s*(?::=|\?=|=)\s*(.*)$", text)
        if not match:
            fail(f"{path}: line {number} not understood: {text}")
            continue
        settings[match.group(1)] = match.group(2).strip()
    for name in SETTINGS:
        if name not in settings:
            fail(f"{path}: no setting {name}")
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no file {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings(settings):
    note("settings")
    try:
        if float(settings["LANE_UTILIZATION"]) != 54.0:
            fail(f"LANE_UTILIZATION is {settings['LANE_UTILIZATION']}, the target is 54")
        if not 1.0 <= float(settings["LANE_ASPECT"]) <= MAX_ASPECT:
            fail(f"LANE_ASPECT is {settings['LANE_ASPECT']}, outside 1 to {MAX_ASPECT}")
        if float(settings["MACRO_HALO"]) <= 0.0:
            fail("MACRO_HALO is not positive")
        if layer_number(settings["MAX_ROUTING_LAYER"]) != layer_number(TOP_LAYER):
            fail(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not {TOP_LAYER}")
        if layer_number(settings["MIN_ROUTING_LAYER"]) < 1:
            fail(f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}")
        chains = re.findall(r"\{([^{}]*)\}", settings["SCAN_CHAINS"])
        if len(chains) != 2 or any(len(chain.split()) != 3 for chain in chains):
            fail(f"SCAN_CHAINS is not two chains of scan_in, scan_out and clock: {settings['SCAN_CHAINS']}")
    except (KeyError, ValueError) as error:
        fail(f"settings not understood: {error}")


def check_outline(block, settings):
    note("floorplan outline and utilization")
    core = block.getCoreArea()
    width = microns(block, core.xMax() - core.xMin())
    height = microns(block, core.yMax() - core.yMin())
    aspect = max(width, height) / min(width, height)
    note(f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f}:1")
    if aspect > MAX_ASPECT:
        fail(f"core aspect {aspect:.3f}:1 is over {MAX_ASPECT}:1")
    used = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for inst in block.getInsts())
    utilization = 100.0 * used / (width * height)
    target = float(settings.get("LANE_UTILIZATION", "nan"))
    note(f"utilization at the floorplan {utilization:.2f}% (cells, taps and macros over the core)")
    if not abs(utilization - target) <= UTILIZATION_TOLERANCE:
        fail(f"utilization at the floorplan is {utilization:.2f}%, target {target}% within {UTILIZATION_TOLERANCE}",
             "utilization")


def macro_pins(block, inst):
    """Returns the side of the macro on which its signal pins lie, and the pins' layers."""
    box = inst.getBBox()
    xs, ys, layers = [], [], set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        xs.append((pin_box.xMin() + pin_box.xMax()) / 2)
        ys.append((pin_box.yMin() + pin_box.yMax()) / 2)
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                layers.add(shape.getTechLayer())
    if not xs:
        raise RuntimeError(f"{inst.getName()} has no signal pins")
    distances = {
        "west": max(x - box.xMin() for x in xs),
        "east": max(box.xMax() - x for x in xs),
        "south": max(y - box.yMin() for y in ys),
        "north": max(box.yMax() - y for y in ys),
    }
    side = min(distances, key=distances.get)
    if distances[side] > 0.05 * block.getDbUnitsPerMicron():
        raise RuntimeError(f"{inst.getName()} has pins off its edges")
    span = (min(ys), max(ys)) if side in ("west", "east") else (min(xs), max(xs))
    return side, span, layers


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(block, settings, stage):
    note("macros, keep-outs and orientation")
    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    halo = int(round(float(settings.get("MACRO_HALO", "nan")) * units))
    depth = int(round(FACE_DEPTH * units))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 5:
        fail(f"{len(macros)} macros, 5 expected")
    boxes = {macro.getName(): macro.getBBox() for macro in macros}
    for macro in macros:
        box = boxes[macro.getName()]
        side, (low, high), layers = macro_pins(block, macro)
        note(f"{macro.getName()} {macro.getOrient()} pins {side} on {' '.join(sorted(l.getName() for l in layers))}")

        # A pin stub reaches the router along its layer, so the layer must run across the
        # pin edge: horizontal layers on the west and east edges, vertical on the others.
        across = "HORIZONTAL" if side in ("west", "east") else "VERTICAL"
        for layer in sorted(layers, key=lambda item: item.getName()):
            if layer.getDirection() != across:
                fail(f"{macro.getName()} {macro.getOrient()} puts its {layer.getName()} pins on its "
                     f"{side} edge, along the layer's {layer.getDirection().lower()} tracks")

        # The strip in front of the pins must be core that no other macro takes.
        front = {
            "west": (box.xMin() - depth, low, box.xMin(), high),
            "east": (box.xMax(), low, box.xMax() + depth, high),
            "south": (low, box.yMin() - depth, high, box.yMin()),
            "north": (low, box.yMax(), high, box.yMax() + depth),
        }[side]

        # Macros stand along the north and west edges, away from the south edge and its pins.
        gap = int(round(EDGE_GAP * units))
        if box.yMax() < core.yMax() - gap and box.xMin() > core.xMin() + gap:
            fail(f"{macro.getName()} lies against neither the north nor the west edge of the core")
        if box.yMin() - core.yMin() < (core.yMax() - core.yMin()) / 10:
            fail(f"{macro.getName()} comes within a tenth of the core height of the south edge")
        if (front[0] < core.xMin() or front[1] < core.yMin() or
                front[2] > core.xMax() or front[3] > core.yMax()):
            fail(f"{macro.getName()} faces its pins to the {side}, less than {FACE_DEPTH} um from the core's edge")
        for other in macros:
            if other is macro:
                continue
            other_box = boxes[other.getName()]
            if overlaps(front, (other_box.xMin(), other_box.yMin(), other_box.xMax(), other_box.yMax())):
                fail(f"{macro.getName()} faces its pins to {other.getName()} within {FACE_DEPTH} um")
            if other.getName() <= macro.getName():
                continue
            if (box.xMin() < other_box.xMax() + halo and other_box.xMin() < box.xMax() + halo and
                    box.yMin() < other_box.yMax() + halo and other_box.yMin() < box.yMax() + halo):
                fail(f"{macro.getName()} and {other.getName()} are closer than the halo")
    intruding = 0
    for row in block.getRows():
        box = row.getBBox()
        for macro in macros:
            macro_box = macro.getBBox()
            if (box.xMin() < macro_box.xMax() + halo and macro_box.xMin() - halo < box.xMax() and
                    box.yMin() < macro_box.yMax() + halo and macro_box.yMin() - halo < box.yMax()):
                intruding += 1
                if intruding <= 10:
                    fail(f"row {row.getName()} reaches into the keep-out of {macro.getName()}")
    if intruding > 10:
        fail(f"{intruding} rows in macro keep-outs in all")
    if stage != "detailed":
        note("cells are not legal after global placement: rows are held to the keep-outs, cells are not")
    crowded = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or stage != "detailed":
            continue
        box = inst.getBBox()
        for macro in macros:
            macro_box = macro.getBBox()
            if (box.xMin() < macro_box.xMax() + halo and macro_box.xMin() - halo < box.xMax() and
                    box.yMin() < macro_box.yMax() + halo and macro_box.yMin() - halo < box.yMax()):
                crowded += 1
                if crowded <= 10:
                    fail(f"{inst.getName()} lies in the keep-out of {macro.getName()}")
    if crowded > 10:
        fail(f"{crowded} cells in macro keep-outs in all")


def check_pins(block):
    note("pins")
    die = block.getDieArea()
    south = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer != TOP_LAYER:
                        fail(f"supply pin {name} on {layer}, not {TOP_LAYER}")
                    continue
                if box.yMin() != die.yMin():
                    fail(f"pin {name} is not on the south edge")
                elif layer not in PIN_LAYERS:
                    fail(f"pin {name} on {layer}")
                else:
                    south += 1
    note(f"{south} signal pins on the south edge")


def check_layers(block):
    note("routing layers")
    top = layer_number(TOP_LAYER)
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING" and layer_number(layer.getName()) > top:
                    fail(f"supply {net.getName()} has a wire on {layer.getName()}")
                    return
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > top:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                return


def trace(net, scan_flops, seen=None):
    """Returns the scan flops whose SI the net reaches, through buffers, and the ports it reaches."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return [], []
    seen.add(net.getName())
    flops, ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getName() in scan_flops and pin == "SI":
            flops.append(inst)
        elif PASS_THROUGH.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    more_flops, more_ports = trace(output.getNet(), scan_flops, seen)
                    flops += more_flops
                    ports += more_ports
    return flops, ports


def check_scan(block, settings):
    note("scan chains")
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    enable = block.findBTerm(settings.get("SCAN_ENABLE", ""))
    if enable is None:
        fail("no scan enable port")
        return
    enabled = set()
    pending = [enable.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SE":
                enabled.add(inst.getName())
            elif iterm.isInputSignal() and re.match(r"^(BUF|HB)", inst.getMaster().getName()):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    for name in scan_flops:
        if name not in enabled:
            fail(f"{name} SE is not on the scan enable")
            break
    chains = [chain.split() for chain in re.findall(r"\{([^{}]*)\}", settings.get("SCAN_CHAINS", ""))]
    all_scan_outs = {chain[1] for chain in chains}
    chained = {}
    lengths = []
    for chain in chains:
        scan_in, scan_out, _clock = chain
        start = block.findBTerm(scan_in)
        end = block.findBTerm(scan_out)
        if start is None or end is None:
            fail(f"chain {scan_in} to {scan_out}: port missing")
            continue
        net = start.getNet()
        length = 0
        while True:
            flops, ports = trace(net, scan_flops)
            scan_ports = [port for port in ports if port in all_scan_outs]
            if scan_ports == [scan_out] and not flops:
                break
            if len(flops) != 1 or scan_ports:
                fail(f"chain {scan_in} breaks after {length} flops: "
                     f"{len(flops)} scan inputs and scan outputs {scan_ports} follow")
                break
            flop = flops[0]
            if flop.getName() in chained:
                fail(f"{flop.getName()} is in two chains or a loop")
                break
            chained[flop.getName()] = scan_in
            length += 1
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
        note(f"chain {scan_in} to {scan_out}: {length} flops")
    missing = [name for name in scan_flops if name not in chained]
    if missing:
        fail(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    if lengths and max(lengths) - min(lengths) > 1 + 0.02 * max(lengths):
        fail(f"chains are unbalanced: {lengths}")


def main():
    parser = argparse.ArgumentParser(description="Holds the lane floorplan to its targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--stage", choices=["global", "detailed"], default="detailed",
                        help="after global placement the cells are not legal yet, so only "
                             "rows are held to the macro keep-outs")
    parser.add_argument("--open", help="pending file whose rows list known misses of this check")
    args = parser.parse_args()

    try:
        if args.open:
            read_open_rows(args.open)
        settings = read_settings(args.config)
        check_settings(settings)
        _floorplan_db, floorplan = read_block(args.floorplan)
        check_outline(floorplan, settings)
        _placed_db, placed = read_block(args.placed)
        check_macros(placed, settings, args.stage)
        check_pins(placed)
        check_layers(placed)
        check_scan(placed, settings)
    except Exception as error:  # a check that can't run fails
        fail(f"could not run: {type(error).__name__}: {error}")

    # a listed miss that no longer fails must be removed
    for key in sorted(set(open_rows) - opened):
        fail(f"nothing fails under the pending row {key}: remove the row")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} problems")
        sys.exit(1)
    if opened:
        print(f"check_floorplan: OPEN, {len(opened)} listed misses: {' '.join(sorted(opened))}")
        return
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
