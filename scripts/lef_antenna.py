# Antenna figures for an abstract LEF

import argparse
import os
import re
import sys

import odb


def fail(text):
    print(f"lef antenna: FAIL, {text}", flush=True)
    sys.exit(1)


def net_areas(net):
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        for area, _layer in mterm.getDiffArea():
            diff += area
        if mterm.hasDefaultAntennaModel():
            for area, _layer in mterm.getDefaultAntennaModel().getGateArea():
                gate += area
    return gate, diff


# Area of a union of rectangles (x0, y0, x1, y1), slab by slab in x, since
# the router's segments overlap at every bend and via.
def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        low = high = None
        for bottom, top in spans:
            if high is None or bottom > high:
                if high is not None:
                    covered += high - low
                low, high = bottom, top
            else:
                high = max(high, top)
        if high is not None:
            covered += high - low
        area += covered * (right - left)
    return area


def via_boxes(shape):
    if shape.getType() == odb.dbShape.TECH_VIA:
        boxes = shape.getTechVia().getBoxes()
    else:
        boxes = shape.getVia().getBoxes()
    x, y = shape.getViaXY()
    for box in boxes:
        layer = box.getTechLayer()
        if layer is not None:
            yield layer, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


# Metal and cut shapes of the net's routed wire, by layer, in um2. The
# block pin's own shapes are left out, since the LEF gives them as its PORT.
def net_metal(net, dbu):
    wire = net.getWire()
    if wire is None:
        return None if net.getITermCount() else ({}, {})
    shapes = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                for layer, rect in via_boxes(shape):
                    shapes.setdefault(layer.getName(), (layer, []))[1].append(rect)
            else:
                layer = shape.getTechLayer()
                shapes.setdefault(layer.getName(), (layer, []))[1].append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # The path iterator leaves out the router's patches, rectangles given
    # relative to the point before them.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            origin_x, origin_y = wire.getCoord(index)
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            layer = decoder.getLayer()
            shapes.setdefault(layer.getName(), (layer, []))[1].append(
                (origin_x + min(x1, x2), origin_y + min(y1, y2), origin_x + max(x1, x2), origin_y + max(y1, y2)))

    metal = {}
    cut = {}
    for name, (layer, rects) in shapes.items():
        area = union_area(rects) / float(dbu * dbu)
        kind = layer.getType()
        if kind == "ROUTING":
            metal[name] = (layer.getRoutingLevel(), area)
        elif kind == "CUT":
            cut[name] = (layer.getNumber(), area)
    return metal, cut


def main():
    parser = argparse.ArgumentParser(description="Add the antenna figures of each signal pin's net to an abstract LEF.")
    parser.add_argument("odb", help="routed database of the abstract's cell")
    parser.add_argument("lef", help="abstract LEF, rewritten in place")
    parser.add_argument("--metal", action="store_true",
                        help="also give the net's metal and cut area by layer (ANTENNAPARTIALMETALAREA, ANTENNAPARTIALCUTAREA)")
    parser.add_argument("--report", help="table of every pin's figures")
    args = parser.parse_args()
    for path in (args.odb, args.lef):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"lef antenna: {block.getName()} read from {args.odb}", flush=True)

    # figures of each signal pin's net
    areas = {}
    metals = {}
    unrouted = []
    macro_pins = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        areas[name] = net_areas(net)
        if args.metal:
            metal = net_metal(net, dbu)
            if metal is None:
                unrouted.append(name)
                continue
            metals[name] = metal
            # A hardened block on the net brings metal of its own that this
            # database does not hold.
            if any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()):
                macro_pins.append(name)
    if unrouted:
        fail(f"{len(unrouted)} signal pins have no routed wire in {args.odb}, such as {unrouted[0]}")
    if macro_pins:
        fail(f"{len(macro_pins)} signal pins reach a block macro directly, such as {macro_pins[0]}, "
             "whose inner metal the database lacks")

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    if any("ANTENNAGATEAREA" in line or "ANTENNADIFFAREA" in line or "ANTENNAPARTIAL" in line for line in lines):
        fail(f"{args.lef} already carries antenna figures")

    # figures after each signal pin's USE line
    out = []
    bare = []
    seen = set()
    pin = None
    power = False
    for line in lines:
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match:
            pin = match.group(1).replace("\\", "")
            power = False
        if pin is not None and re.match(r"^\s*USE\s+(POWER|GROUND)\s*;", line):
            power = True
        out.append(line)
        # write_abstract_lef writes USE for every pin, after DIRECTION.
        if pin is not None and re.match(r"^\s*USE\s+\S+\s*;", line) and not power:
            if pin not in areas:
                fail(f"pin {pin} of the LEF is not a signal pin of {args.odb}")
            gate, diff = areas[pin]
            if gate <= 0.0 and diff <= 0.0:
                bare.append(pin)
            indent = re.match(r"^(\s*)", line).group(1)
            # Each layer gets the net's whole metal on it, which is at most
            # what the pin reaches by the time that layer is made.
            if args.metal:
                metal, cut = metals[pin]
                for name, (_level, area) in sorted(metal.items(), key=lambda item: item[1][0]):
                    if area > 0.0:
                        out.append(f"{indent}ANTENNAPARTIALMETALAREA {area:.4f} LAYER {name} ;")
                for name, (_number, area) in sorted(cut.items(), key=lambda item: item[1][0]):
                    if area > 0.0:
                        out.append(f"{indent}ANTENNAPARTIALCUTAREA {area:.4f} LAYER {name} ;")
            if diff > 0.0:
                out.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;")
            if gate > 0.0:
                out.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                out.append(f"{indent}ANTENNAGATEAREA {gate:.4f} ;")
            seen.add(pin)
        if pin is not None and line.strip() == f"END {pin}":
            pin = None
    missing = sorted(set(areas) - seen)
    if missing:
        fail(f"{len(missing)} signal pins of the database got no figures in the LEF, such as {missing[0]}")

    # Write through a temporary file, so that a reader never sees half a LEF.
    temporary = args.lef + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(out))
    os.replace(temporary, args.lef)

    gates = sum(1 for gate, _ in areas.values() if gate > 0.0)
    diffs = sum(1 for _, diff in areas.values() if diff > 0.0)
    text = f"{len(seen)} signal pins, {gates} with ANTENNAGATEAREA, {diffs} with ANTENNADIFFAREA"
    if args.metal:
        with_metal = sum(1 for metal, _ in metals.values() if any(area > 0.0 for _, area in metal.values()))
        with_cut = sum(1 for _, cut in metals.values() if any(area > 0.0 for _, area in cut.values()))
        text += f", {with_metal} with ANTENNAPARTIALMETALAREA, {with_cut} with ANTENNAPARTIALCUTAREA"
    print(f"lef antenna: {text}, written to {args.lef}; with neither gate nor diffusion: "
          f"{', '.join(bare) if bare else 'none'}", flush=True)

    # table of every pin
    if args.report:
        layers = sorted({name: level for metal, _ in metals.values() for name, (level, _) in metal.items()}.items(),
                        key=lambda item: item[1])
        cuts = sorted({name: number for _, cut in metals.values() for name, (number, _) in cut.items()}.items(),
                      key=lambda item: item[1])
        header = ["pin", "cell_pins", "gate_um2", "diff_um2"] + [name for name, _ in layers] + [name for name, _ in cuts]
        with open(args.report, "w") as handle:
            handle.write("\t".join(header) + "\n")
            for name in sorted(areas):
                gate, diff = areas[name]
                metal, cut = metals.get(name, ({}, {}))
                row = [name, str(block.findBTerm(name).getNet().getITermCount()), f"{gate:.4f}", f"{diff:.4f}"]
                row += [f"{metal.get(layer, (0, 0.0))[1]:.4f}" for layer, _ in layers]
                row += [f"{cut.get(layer, (0, 0.0))[1]:.4f}" for layer, _ in cuts]
                handle.write("\t".join(row) + "\n")
        print(f"lef antenna: table of {len(areas)} pins in {args.report}", flush=True)


main()
