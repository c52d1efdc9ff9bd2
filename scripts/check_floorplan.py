#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The odb module exists only inside OpenROAD's interpreter.
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-python", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

# floorplan targets
PART_UTILIZATION_PCT = 53.0
PART_UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 30.0
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.005
KEEPOUT_UM = {"top": 10.0, "part": 20.0}
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_TOP_LAYER = {"top": "TopMetal1", "part": "Metal5"}
SUPPLY_TOP_LAYER = {"top": "TopMetal2", "part": "TopMetal1"}

# Orientation that puts an SRAM's pin edge (its bottom in the LEF) north.
PINS_NORTH = {"MX", "R180"}
PINS_SOUTH = {"R0", "MY"}

TOP_MACROS = {"u_stage0": "north", "u_stage1": "north", "u_pos": "north", "u_wgt": "north"}
PART_MACROS = {"u_trace0": "south", "u_trace1": "south", "u_voxel0": "north", "u_voxel1": "north"}
TOP_PARTITIONS = {"u_part0": "R0", "u_part1": "R0", "u_part2": "MX", "u_part3": "MX"}

# scan chains: number, clock port
TOP_CHAINS = {8: "clk", 9: "clk", 10: "hclk"}
PART_CHAINS = {0: "clk", 1: "clk"}

# supply taps of the top: five a rail on TopMetal2 at the north edge
TAP_NETS = ["VDD", "VDD_BP", "VSS"]
TAPS_PER_NET = 5
TAP_EDGE_UM = 2.0
TAP_SPACING_UM = 2.0

SOUTH_PATTERNS = [r"hsel", r"haddr\[", r"htrans\[", r"hwrite", r"hsize\[", r"hwdata\[", r"hready$",
                  r"hreadyout", r"hresp", r"hrdata\[", r"irq", r"pwr_en", r"pwr_good", r"clk",
                  r"rst_n", r"hclk", r"hresetn", r"test_mode", r"scan_en", r"scan_in\[", r"scan_out\["]


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, misses, detail=""):
        status = "PASS" if not misses else "FAIL"
        print(f"check {name}: {status}{' ' + detail if detail else ''}", flush=True)
        for miss in misses[:20]:
            print(f"  miss: {miss}", flush=True)
        if len(misses) > 20:
            print(f"  ... {len(misses) - 20} more", flush=True)
        if misses:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise RuntimeError("no block in the design file")
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def find_macro(block, wrapper):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and re.fullmatch(re.escape(wrapper) + r"([./].*)?", inst.getName())]
    if len(found) != 1:
        raise RuntimeError(f"expected one macro named {wrapper}, found {len(found)}")
    return found[0]


def facing(inst):
    orient = inst.getOrient()
    if orient in PINS_NORTH:
        return "north"
    if orient in PINS_SOUTH:
        return "south"
    return orient


def check_outline(check, block, level):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    if level == "top":
        ratio = width / height
        misses = [] if abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE else [f"die {width:.2f} x {height:.2f} um is {ratio:.3f}:1"]
        check.report("aspect_ratio", misses, f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1")
    return die


def check_utilization(check, block, die):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    percent = 100.0 * used / core_area
    misses = [] if abs(percent - PART_UTILIZATION_PCT) <= PART_UTILIZATION_TOLERANCE else [f"utilization {percent:.1f}%"]
    check.report("utilization", misses, f"{percent:.1f}% of the core, target {PART_UTILIZATION_PCT:.0f}%")


def check_partitions(check, block, die):
    misses = []
    boxes = {}
    for name, orient in TOP_PARTITIONS.items():
        inst = block.findInst(name)
        if inst is None:
            misses.append(f"{name} missing")
            continue
        boxes[name] = box_um(block, inst.getBBox())
        if inst.getOrient() != orient:
            misses.append(f"{name} is {inst.getOrient()}, expected {orient}")
    check.report("partition_orientation", misses)
    if len(boxes) < 4:
        raise RuntimeError("partitions missing")

    misses = []
    widths = []
    for west, east in (("u_part0", "u_part1"), ("u_part2", "u_part3")):
        channel = boxes[east][0] - boxes[west][2]
        widths.append(channel)
        if channel < 0 or channel > CHANNEL_MAX_UM:
            misses.append(f"channel between {west} and {east} is {channel:.2f} um")
    for south, north in (("u_part0", "u_part2"), ("u_part1", "u_part3")):
        if boxes[south][1] > die[1] or boxes[north][3] < die[3]:
            misses.append(f"{south} and {north} do not reach the south and north edges")
    check.report("channels", misses, ", ".join(f"{w:.2f} um" for w in widths))
    return boxes


def check_macros(check, block, level, boxes):
    expected = TOP_MACROS if level == "top" else PART_MACROS
    misses = []
    places = {}
    for wrapper, side in expected.items():
        try:
            inst = find_macro(block, wrapper)
        except RuntimeError as error:
            misses.append(str(error))
            continue
        places[wrapper] = box_um(block, inst.getBBox())
        if facing(inst) != side:
            misses.append(f"{inst.getName()} is {inst.getOrient()}, its pins face {facing(inst)}, expected {side}")
    if level == "top" and len(places) == 4:
        rows = {round(box[1], 3) for box in places.values()}
        if len(rows) != 1:
            misses.append(f"top macros are not in one row (y {sorted(rows)})")
        spine_bottom = max(boxes["u_part0"][3], boxes["u_part1"][3])
        spine_top = min(boxes["u_part2"][1], boxes["u_part3"][1])
        for wrapper, box in places.items():
            if box[1] < spine_bottom or box[3] > spine_top:
                misses.append(f"{wrapper} lies outside the spine")
    check.report("macro_orientation", misses, f"{len(places)} macros")


def check_keepouts(check, block, level):
    keepout = KEEPOUT_UM[level]
    macros = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    misses = []
    cells = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cells += 1
        box = box_um(block, inst.getBBox())
        for macro in macros:
            if (box[2] > macro[0] - keepout + 1e-3 and box[0] < macro[2] + keepout - 1e-3 and
                    box[3] > macro[1] - keepout + 1e-3 and box[1] < macro[3] + keepout - 1e-3):
                misses.append(f"{inst.getName()} at ({box[0]:.2f}, {box[1]:.2f}) within {keepout:.0f} um of a macro")
                break
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    misses += [f"{name} is not placed" for name in unplaced]
    check.report("keepouts", misses, f"{cells} cells, {len(macros)} macros, {keepout:.0f} um")


def pin_boxes(block, bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box.getTechLayer().getName(), box_um(block, box)


def edge_of(die, box):
    if abs(box[0] - die[0]) < 1e-3:
        return "west"
    if abs(box[2] - die[2]) < 1e-3:
        return "east"
    if abs(box[1] - die[1]) < 1e-3:
        return "south"
    if abs(box[3] - die[3]) < 1e-3:
        return "north"
    return "inside"


def check_pins(check, block, level, die, boxes):
    misses = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        shapes = list(pin_boxes(block, bterm))
        if not shapes:
            misses.append(f"{name} is not placed")
            continue
        count += 1
        layer, box = shapes[0]
        edge = edge_of(die, box)
        if level == "part":
            expected = "north"
        elif name.startswith("s_axis"):
            expected = "west"
        elif name.startswith("m_axis"):
            expected = "east"
        elif any(re.match(pattern, name) for pattern in SOUTH_PATTERNS):
            expected = "south"
        else:
            misses.append(f"{name} belongs to no edge")
            continue
        if edge != expected:
            misses.append(f"{name} on the {edge} edge, expected {expected}")
            continue
        if level == "top" and expected in ("west", "east"):
            spine_bottom = max(boxes["u_part0"][3], boxes["u_part1"][3])
            spine_top = min(boxes["u_part2"][1], boxes["u_part3"][1])
            if box[1] < spine_bottom or box[3] > spine_top:
                misses.append(f"{name} at y {box[1]:.2f} um lies outside the spine")
        if level == "top" and expected == "south":
            over_partition = any(part[0] < box[2] and box[0] < part[2] for part in (boxes["u_part0"], boxes["u_part1"]))
            if over_partition and layer != "TopMetal1":
                misses.append(f"{name} lies over a partition on {layer}, not TopMetal1")
    check.report("pin_edges", misses, f"{count} signal pins")


def check_taps(check, block, die):
    tm2 = block.getDataBase().getTech().findLayer("TopMetal2")
    others = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer() == tm2:
                    others.append((net.getName(), box_um(block, wire)))
    misses = []
    count = 0
    for name in TAP_NETS:
        bterm = block.findBTerm(name)
        shapes = list(pin_boxes(block, bterm)) if bterm else []
        if len(shapes) != TAPS_PER_NET:
            misses.append(f"{name} has {len(shapes)} taps, expected {TAPS_PER_NET}")
        for layer, box in shapes:
            count += 1
            where = f"{name} tap at x {(box[0] + box[2]) / 2:.2f} um"
            if layer != "TopMetal2":
                misses.append(f"{where} is on {layer}, not TopMetal2")
                continue
            if die[3] - box[3] > TAP_EDGE_UM + 1e-3:
                misses.append(f"{where} ends {die[3] - box[3]:.2f} um inside the north edge")
            # A chip wire comes down onto the tap from the north edge, so no
            # other net may lie in that column or on the tap.
            for other, shape in others:
                if other == name:
                    continue
                if (shape[0] < box[2] + TAP_SPACING_UM and box[0] - TAP_SPACING_UM < shape[2]
                        and shape[3] > box[1] - TAP_SPACING_UM and shape[1] < die[3]):
                    misses.append(f"{where} is blocked from the north edge by {other} at "
                                  f"({shape[0]:.2f}, {shape[1]:.2f}) to ({shape[2]:.2f}, {shape[3]:.2f})")
                    break
    check.report("supply_taps", misses, f"{count} taps of {', '.join(TAP_NETS)}")


def layer_rank(name):
    if name not in LAYER_ORDER:
        raise RuntimeError(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def check_layers(check, block, level, settings):
    misses = []
    signal_top = SIGNAL_TOP_LAYER[level]
    supply_top = SUPPLY_TOP_LAYER[level]
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise RuntimeError(f"{key} missing from the flow settings")
    if settings["MAX_ROUTING_LAYER"] != signal_top:
        misses.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, expected {signal_top}")
    if layer_rank(settings["MIN_ROUTING_LAYER"]) > layer_rank(settings["MAX_ROUTING_LAYER"]):
        misses.append("MIN_ROUTING_LAYER lies above MAX_ROUTING_LAYER")
    for bterm in block.getBTerms():
        limit = supply_top if bterm.getSigType() in ("POWER", "GROUND") else signal_top
        for layer, _ in pin_boxes(block, bterm):
            if layer_rank(layer) > layer_rank(limit):
                misses.append(f"pin {bterm.getName()} on {layer}, above {limit}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            for wire_layer in signal_wire_layers(net):
                if layer_rank(wire_layer) > layer_rank(signal_top):
                    misses.append(f"net {net.getName()} routed on {wire_layer}")
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    top_supply = max(supply_layers, key=layer_rank) if supply_layers else None
    if top_supply != supply_top:
        misses.append(f"highest supply layer is {top_supply}, expected {supply_top}")
    check.report("routing_layers", misses, f"signals to {settings['MAX_ROUTING_LAYER']}, supplies to {top_supply}")


def signal_wire_layers(net):
    wire = net.getWire()
    if wire is None:
        return set()
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def through_buffers(net):
    """Loads of a net and of the buffers that it drives, and whether a port is reached."""
    loads = []
    ports = []
    pending = [net]
    while pending:
        current = pending.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                output = [other for other in inst.getITerms() if other.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    pending.append(output[0].getNet())
                continue
            loads.append(iterm)
    return loads, ports


def scan_enable_source(net):
    """The port that drives a net through buffers, if any."""
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None or not re.match(r"sg13g2_(buf|dlygate)", driver.getInst().getMaster().getName()):
            return None
        net = driver.getInst().findITerm("A").getNet()
        if net is None:
            return None
    return None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().isBlock():
            return f"macro {inst.getName()}"
        nxt = inst.findITerm("CLK") or inst.findITerm("A")
        if nxt is None:
            return None
        iterm = nxt
    return None


def check_scan(check, block, level):
    chains = TOP_CHAINS if level == "top" else PART_CHAINS
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None
                  and not inst.getMaster().getName().startswith("sg13g2_slgcp")}
    scan_en = block.findBTerm("scan_en")
    if scan_en is None:
        raise RuntimeError("no scan_en port")
    misses = []
    on_chain = set()
    lengths = []
    for chain, clock in chains.items():
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None:
            misses.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        net = start.getNet()
        length = 0
        last = None
        while True:
            loads, ports = through_buffers(net)
            if end.getName() in ports:
                break
            followers = [iterm for iterm in loads
                         if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() in scan_flops]
            if len(followers) != 1:
                misses.append(f"chain {chain} breaks at net {net.getName()} ({len(followers)} scan inputs)")
                break
            inst = followers[0].getInst()
            if inst.getName() in on_chain:
                misses.append(f"chain {chain} loops at {inst.getName()}")
                break
            on_chain.add(inst.getName())
            length += 1
            last = inst
            source = clock_source(inst.findITerm("CLK"))
            if source != clock:
                misses.append(f"chain {chain} ({clock}) holds {inst.getName()} clocked from {source}")
            scan_enable = inst.findITerm("SCE").getNet()
            if scan_enable is None or scan_enable_source(scan_enable) != "scan_en":
                misses.append(f"{inst.getName()} has its scan enable off scan_en")
            net = inst.findITerm("Q").getNet()
            if net is None:
                misses.append(f"chain {chain} ends at {inst.getName()} with no output")
                break
        if last is not None and re.search(r"_meta_q", last.getName()):
            misses.append(f"chain {chain} ends on synchronizer stage {last.getName()}")
        lengths.append(f"{chain}: {length}")
    left_out = sorted(set(scan_flops) - on_chain)
    misses += [f"{name} is on no chain" for name in left_out]
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_slgcp"):
            net = inst.findITerm("SCE").getNet()
            source = scan_enable_source(net) if net is not None else None
            if source not in ("scan_en", "test_mode"):
                misses.append(f"clock gate {inst.getName()} has its test enable on {net.getName() if net else 'nothing'}")
    check.report("scan_chains", misses, f"{len(chains)} chains ({', '.join(lengths)}), {len(scan_flops)} scan flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=["top", "part"])
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", required=True, help="the level's config.mk")
    args = parser.parse_args()
    if bool(args.odb) == bool(args.def_file):
        parser.error("give exactly one of --odb and --def")

    check = Check()
    try:
        print(f"floorplan check of {args.level}: {args.odb or args.def_file}", flush=True)
        settings = read_settings(args.config)
        db, block = load(args)
        die = check_outline(check, block, args.level)
        boxes = {}
        if args.level == "top":
            boxes = check_partitions(check, block, die)
        else:
            check_utilization(check, block, die)
        check_macros(check, block, args.level, boxes)
        check_keepouts(check, block, args.level)
        check_pins(check, block, args.level, die, boxes)
        if args.level == "top":
            check_taps(check, block, die)
        check_layers(check, block, args.level, settings)
        check_scan(check, block, args.level)
    except Exception as error:  # a check that cannot read its input fails
        print(f"check error: {type(error).__name__}: {error}", flush=True)
        print("FLOORPLAN CHECK FAIL (could not complete)", flush=True)
        sys.exit(2)
    if check.failures:
        print(f"FLOORPLAN CHECK FAIL ({check.failures} checks missed)", flush=True)
        sys.exit(1)
    print("FLOORPLAN CHECK PASS", flush=True)


main()
