# Cell census of layout databases
#
#   openroad -no_init -python -exit scripts/cell_census.py A.odb [B.odb ...]
#
# Counts the placed standard cells of each database by class, without fill,
# decap and antenna diodes, which the floorplan chapter and the README count
# apart, and prints the cell area and utilization that the derivations use.

import argparse
import collections
import csv
import re
import sys

import odb

CLASSES = [
    ("fill", r"sg13g2_(fill|decap)_"),
    ("diodes", r"sg13g2_antenna"),
    ("ties", r"sg13g2_tie(hi|lo)"),
    ("flops", r"sg13g2_s?df"),
    ("clock gates", r"sg13g2_s?lgcp"),
    ("buffers", r"sg13g2_(buf|dlygate)"),
    ("inverters", r"sg13g2_inv"),
]

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
DIODE = re.compile(r"sg13g2_antenna\w*$")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
LOGIC = re.compile(r"sg13g2_(a\d+oi?|o\d+ai?|and\d|or\d|nand\d+b?|nor\d+b?|xor\d|xnor\d|mux\d|ebufn|einvn)_\d+$")
CLAMP = re.compile(r"\.u_clamp\.u_cell$")

# Clock cells by the script that placed them: the project's trunks, then
# the tree builder, then the project's repairs of the built tree.
# insert_buffer appends a number to the name that it is given.
CLOCK_REASONS = [
    ("trunk and H-tree (clock_tree.tcl)", r"clk_(trunk_\d+|tap_\w+|west|east|root|centre|top_\w+)$|hclk_root$"),
    ("tree buffers (clock_tree_synthesis)", r"clkbuf_"),
    ("tree delay buffers (clock_tree_synthesis)", r"delaybuf_"),
    ("dummy loads (clock_tree_synthesis)", r"clkload\d+$"),
    ("fanout splits (post_cts.tcl, clock_split.tcl)", r".*_split_\d+$|\w+_clock_split\d*$"),
    ("balance and drive buffers (clock_balance.tcl)", r"clk_(balance|leaf_drive|sram_drive)_\d+"),
    ("hclk leaf delay (eco.tcl)", r"eco_hclk_delay\d*$"),
    ("far flop buffers (eco.tcl)", r"eco_clock_leaf\d*$"),
]

# Buffers and delay cells on data nets, by the command that names them.
DATA_REASONS = [
    ("port buffers (buffer_ports)", r"(input|output)\d+$"),
    ("port buffers (port_buffer.tcl)", r".*_port_buffer\d*$"),
    ("placement repair (place*)", r"place\d+$"),
    ("wire length (repair_design wire*, max_length*)", r"(wire|max_length)\d+$"),
    ("fanout (repair_design fanout*)", r"fanout\d+$"),
    ("slew (repair_design load_slew*)", r"load_slew\d+$"),
    ("capacitance (repair_design max_cap*)", r"max_cap\d+$"),
    ("setup rebuffering (repair_timing rebuffer*)", r"rebuffer\d+$"),
    ("setup load split (repair_timing split*)", r"split\d+$"),
    ("hold (repair_timing hold*)", r"hold\d+$"),
    ("clock gate enables (post_cts.tcl)", r".*_enable\d+$"),
]

CLOCK_PINS = re.compile(r"(CLK|GCLK|A_CLK|A_BIST_CLK|clk|hclk)$")


def is_clock_cell(master_name):
    return BUFFER.match(master_name) or INVERTER.match(master_name) or CLOCK_GATE.match(master_name)


def clock_nets(block, ports):
    # Follow the clock ports and the nets that the flow marked as clocks
    # through buffers, inverters, delay cells and clock gates.
    found = set()
    pending = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not is_clock_cell(master):
                continue
            if CLOCK_GATE.match(master) and iterm.getMTerm().getName() != "CLK":
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def tie_reason(inst):
    loads = set()
    for net in output_nets(inst):
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                loads.add("SRAM pins" if master.getName().startswith("RM_") else "partition pins")
            elif FLOP.match(master.getName()) and pin in ("RESET_B", "SET_B"):
                loads.add("flop RESET_B")
            elif FLOP.match(master.getName()):
                loads.add("other flop pins")
            else:
                loads.add("logic inputs")
        if net.getBTerms():
            loads.add("ports")
    if not loads:
        return "driving nothing"
    return "on " + " and ".join(sorted(loads))


def by_name(name, reasons):
    for reason, pattern in reasons:
        if re.match(pattern, name):
            return reason
    return None


def classify(inst, clocks):
    master = inst.getMaster()
    master_name = master.getName()
    name = inst.getName()
    if master.isBlock():
        return ("macros", "SRAM" if master_name.startswith("RM_") else f"partition {master_name}")
    if FILL.match(master_name):
        return ("fill", "fill and decap")
    if DIODE.match(master_name):
        return ("diodes", "antenna diodes")
    if TIE.match(master_name):
        return ("ties", tie_reason(inst))
    if FLOP.match(master_name):
        return ("flops", "scan flops" if master_name.startswith("sg13g2_sdf") else "flops without scan")
    if LATCH.match(master_name):
        return ("latches", "latches")
    if CLOCK_GATE.match(master_name):
        return ("clock gates", "clock gates")
    if BUFFER.match(master_name) or INVERTER.match(master_name):
        outputs = output_nets(inst)
        on_clock = any(net.getName() in clocks for net in outputs)
        fed_by_clock = any(net.getName() in clocks for net in input_nets(inst))
        if on_clock or (fed_by_clock and not outputs):
            reason = by_name(name, CLOCK_REASONS)
            if reason is None and INVERTER.match(master_name):
                reason = "clock inverters"
            return ("clock network", reason) if reason else ("other", "clock buffers of unknown origin")
        if INVERTER.match(master_name):
            return ("inverters", "inverters")
        reason = by_name(name, DATA_REASONS)
        return ("data buffers", reason) if reason else ("other", f"buffers of unknown origin ({master_name})")
    if LOGIC.match(master_name):
        if CLAMP.search(name):
            return ("isolation clamps", "partition output clamps")
        return ("logic", "logic")
    return ("other", f"cells of no known class ({master_name})")


ORDER = ["ties", "clock network", "clock gates", "flops", "latches", "data buffers", "inverters",
         "isolation clamps", "logic", "other", "diodes", "fill", "macros"]
APART = {"diodes", "fill", "macros"}


def stage_names(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    names = {inst.getName() for inst in database.getChip().getBlock().getInsts()}
    odb.dbDatabase.destroy(database)
    return names


def read_stages(spec):
    stages = []
    for item in spec:
        label, path = item.split("=", 1)
        print(f"census: reading stage {label} from {path}")
        stages.append((label, stage_names(path)))
    return stages


def inserted_at(name, stages, last):
    for label, names in stages:
        if name in names:
            return label
    return last


def summary(path, block, units):
    counts = {name: 0 for name, _ in CLASSES}
    counts["logic"] = 0
    macros = 0
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        if master.isBlock():
            macros += 1
            macro_area += area
            continue
        kind = next((name for name, pattern in CLASSES if re.match(pattern, master.getName())), "logic")
        counts[kind] += 1
        if kind != "fill":
            cell_area += area
    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / units / units
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    cells = sum(counts.values()) - counts["fill"] - counts["diodes"]
    print(f"census {path}")
    print(f"  cells without fill and diodes: {cells}")
    for name, _ in CLASSES:
        print(f"  {name}: {counts[name]}")
    print(f"  other logic: {counts['logic']}")
    print(f"  macros: {macros}")
    print(f"  standard-cell area, diodes included: {cell_area:.0f} um2")
    print(f"  macro area: {macro_area:.0f} um2")
    if core_area > 0:
        print(f"  core area: {core_area:.0f} um2")
        print(f"  utilization: {100.0 * (cell_area + macro_area) / core_area:.1f}%")
        print(f"  row area: {row_area:.0f} um2, of which the standard cells take {100.0 * cell_area / row_area:.1f}%")
    else:
        print("  core area: none before the floorplan")


def class_rows(block, units, stages, last_stage, clock_ports):
    clocks = clock_nets(block, clock_ports)
    rows = collections.defaultdict(lambda: {"count": 0, "area": 0.0, "steps": collections.Counter(), "names": []})
    for inst in block.getInsts():
        master = inst.getMaster()
        kind, reason = classify(inst, clocks)
        row = rows[(kind, reason)]
        row["count"] += 1
        row["area"] += master.getWidth() * master.getHeight() / units / units
        row["steps"][inserted_at(inst.getName(), stages, last_stage)] += 1
        if kind == "other":
            row["names"].append(f"{inst.getName()} ({master.getName()})")
    return rows


def sorted_rows(rows):
    return sorted(rows.items(), key=lambda item: (ORDER.index(item[0][0]), -item[1]["count"], item[0][1]))


def print_table(title, rows, design):
    print()
    print(f"census classes: {title}")
    header = ["Class", "Cells", "Area um2", "Inserted at"]
    lines = []
    totals = collections.Counter()
    for (kind, reason), row in sorted_rows(rows):
        steps = ", ".join(f"{step} {count}" for step, count in row["steps"].most_common())
        label = kind if reason == kind else f"{kind}: {reason}"
        lines.append([label, str(row["count"]), f"{row['area']:.0f}", steps])
        group = "apart" if kind in APART else "placed"
        totals[(group, "count")] += row["count"]
        totals[(group, "area")] += row["area"]
    lines.append(["placed cells without fill, diodes and macros", str(totals[("placed", "count")]),
                  f"{totals[('placed', 'area')]:.0f}", ""])
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  " + "  ".join(cell.rjust(width) if column in (1, 2) else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(line, widths))))
    for (kind, reason), row in sorted_rows(rows):
        if kind == "other":
            print(f"census other: {reason}: {', '.join(row['names'])}")
    other = sum(row["count"] for (kind, _), row in rows.items() if kind == "other")
    print(f"census classes: {design}: {totals[('placed', 'count')]} placed cells, {other} in class other")


def csv_lines(level, rows):
    for (kind, reason), row in sorted_rows(rows):
        steps = "; ".join(f"{step} {count}" for step, count in row["steps"].most_common())
        yield [level, kind, reason, row["count"], f"{row['area']:.2f}", steps]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--classes", action="store_true")
    parser.add_argument("--stages", nargs="*", default=[], metavar="STEP=ODB",
                        help="earlier databases of the flow, oldest first, applying to the first database")
    parser.add_argument("--last-stage", default="final")
    parser.add_argument("--top-stages", nargs="*", default=[], metavar="STEP=ODB",
                        help="earlier databases of the second database, with --block")
    parser.add_argument("--top-last-stage", default="final")
    parser.add_argument("--clock-ports", nargs="*", default=["clk", "hclk"])
    parser.add_argument("--csv")
    parser.add_argument("--block", action="store_true",
                        help="the first database is the partition, the second the top")
    args = parser.parse_args()
    if args.block and len(args.databases) != 2:
        print("census: --block takes a partition database and a top database")
        return 1

    tables = []
    for index, path in enumerate(args.databases):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        block = database.getChip().getBlock()
        units = block.getDbUnitsPerMicron()
        summary(path, block, units)
        if args.classes or args.csv or args.block:
            second = args.block and index == 1
            stages = read_stages(args.top_stages if second else (args.stages if index == 0 else []))
            rows = class_rows(block, units, stages, args.top_last_stage if second else args.last_stage, args.clock_ports)
            print_table(f"{block.getName()} ({path})", rows, block.getName())
            masters = collections.Counter(inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock())
            tables.append((block.getName(), rows, masters))

    # block: every partition copy of the top plus the top's own cells
    if args.block:
        part_name, part_rows, _ = tables[0]
        top_name, top_rows, top_masters = tables[1]
        copies = top_masters.get(part_name, 0)
        if copies == 0:
            print(f"census: {top_name} places no {part_name}")
            return 1
        block_rows = collections.defaultdict(lambda: {"count": 0, "area": 0.0, "steps": collections.Counter(), "names": []})
        for source, factor in ((part_rows, copies), (top_rows, 1)):
            for key, row in source.items():
                if key == ("macros", f"partition {part_name}"):
                    continue
                block_rows[key]["count"] += factor * row["count"]
                block_rows[key]["area"] += factor * row["area"]
                block_rows[key]["steps"].update({step: factor * count for step, count in row["steps"].items()})
                block_rows[key]["names"] += row["names"]
        print_table(f"block, {copies} x {part_name} + {top_name}", block_rows, "block")
        tables.append(("block", block_rows, None))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "class", "reason", "cells", "area_um2", "inserted_at"])
            for level, rows, _ in tables:
                writer.writerows(csv_lines(level, rows))
        print(f"census: wrote {args.csv}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: cell_census.py DATABASE.odb [...]")
        sys.exit(1)
    sys.exit(main())
