# Power by group of cells

import argparse
import collections
import csv
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))
from cell_census import classify, clock_nets  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001
GROUPS = ["clock network", "registers", "combinational", "SRAM macros", "partitions", "fill and diodes", "other"]
GROUP_OF_CLASS = {
    "clock network": "clock network",
    "clock gates": "clock network",
    "flops": "registers",
    "latches": "registers",
    "ties": "combinational",
    "data buffers": "combinational",
    "inverters": "combinational",
    "isolation clamps": "combinational",
    "logic": "combinational",
    "diodes": "fill and diodes",
    "fill": "fill and diodes",
    "other": "other",
}
PARTS = ["internal", "switching", "leakage"]


class BadInput(Exception):
    pass


def group_of(kind, reason):
    if kind == "macros":
        return "SRAM macros" if reason == "SRAM" else "partitions"
    return GROUP_OF_CLASS[kind]


def read_instances(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise BadInput(f"{path}: the first line is not the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise BadInput(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}: {line!r}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise BadInput(f"{path} line {number}: a power is not a number: {line!r}")
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * max(abs(watts[3]), 1e-12) + 1e-15:
            raise BadInput(f"{path} line {number}: internal, switching and leakage do not add up to the total: {line!r}")
        if fields[0] in rows:
            raise BadInput(f"{path} line {number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], watts)
    return rows


def power_check(report):
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") not in ("pass", "open"):
        raise BadInput(f"the sign-off report has no power result that passed (status {check and check.get('status')})")
    figures = report.get("figures", {})
    for name in ["power_mw"] + [f"{part}_power_mw" for part in PARTS]:
        if name not in figures:
            raise BadInput(f"the sign-off report has no figure {name}")
    return check, figures


def added_block_power(check):
    # Sign-off adds the power of each hardened block's own run to every copy.
    added = {}
    for note in check.get("notes", []):
        found = re.match(r"each (\S+) counts with the (\S+) mW of its own run$", note)
        if found:
            added[found[1]] = float(found[2])
    return added


def agree(label, ours, theirs):
    error = abs(ours - theirs) / abs(theirs) if theirs else abs(ours)
    status = "PASS" if error <= TOLERANCE else "FAIL"
    print(f"power groups: {label}: {ours:.4f} mW here, {theirs:.4f} mW in sign-off, {100 * error:.3f}% apart: {status}")
    return status == "PASS"


def empty():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "added": 0.0}


def milliwatts(value, digits):
    return f"{round(value, digits) + 0.0:.{digits}f}"


def total_of(row):
    return row["internal"] + row["switching"] + row["leakage"] + row["added"]


def print_lines(header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  " + "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(line, widths))))


def print_table(title, groups):
    print()
    print(f"power groups: {title}")
    header = ["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW"]
    own_runs = any(row["added"] for _, row in groups)
    if own_runs:
        header.append("Own runs mW")
    header.append("Total mW")
    lines = []
    for name, row in groups:
        line = [name, str(row["cells"]), milliwatts(row["internal"], 3), milliwatts(row["switching"], 3), milliwatts(row["leakage"], 4)]
        if own_runs:
            line.append(milliwatts(row["added"], 3))
        lines.append(line + [milliwatts(total_of(row), 3)])
    print_lines(header, lines)


def print_summary(title, groups):
    # Give each group its dynamic power, and the leakage of all groups on
    # one line. A hardened block counts with the whole power of its own run.
    print()
    print(f"power groups: {title}, leakage apart")
    lines = [[name, str(row["cells"]), milliwatts(row["internal"] + row["switching"] + row["added"], 3)] for name, row in groups]
    lines.append(["leakage", "", f"{sum(row['leakage'] for _, row in groups):.4f}"])
    lines.append(["total", "", f"{sum(total_of(row) for _, row in groups):.3f}"])
    print_lines(["Group", "Cells", "mW"], lines)


def summed(rows):
    total = empty()
    for row in rows:
        for key in total:
            total[key] += row[key]
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--csv")
    parser.add_argument("--clock-ports", nargs="*", default=["clk", "hclk"])
    parser.add_argument("--part-csv", help="the partition's own table, for the block total")
    args = parser.parse_args()

    # read the run and the layout
    rows = read_instances(args.instances)
    with open(args.report) as handle:
        report = json.load(handle)
    check, figures = power_check(report)
    added = added_block_power(check)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    design = block.getName()
    print(f"power groups: {design}: {len(rows)} instances in {args.instances}, run verdict {report.get('verdict')}")

    # Take the partition's power from its own table, which must be the run
    # that sign-off counted, since sign-off's note gives only four digits.
    ok = True
    partition = {}
    if args.part_csv:
        with open(args.part_csv) as handle:
            for line in csv.DictReader(handle):
                if line["level"] != "block":
                    partition[line["group"]] = {"cells": int(line["cells"]), **{key: float(line[f"{key}_mw"]) for key in PARTS + ["added"]}}
        if not partition:
            raise BadInput(f"{args.part_csv} holds no group")
        if not added:
            raise BadInput(f"the sign-off run of {design} counted no partition with the power of its own run")
        part_mw = total_of(summed(partition.values()))
        for master, power in added.items():
            ok &= agree(f"{args.part_csv} against each {master} in the run of {design} (4 digits)", part_mw, power)
            added[master] = part_mw

    # class every instance of the table
    clocks = clock_nets(block, args.clock_ports)
    by_class = collections.defaultdict(empty)
    by_group = collections.defaultdict(empty)
    unmatched = set(rows)
    others = []
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name not in rows:
            raise BadInput(f"{design}: instance {name} of the layout is not in {args.instances}")
        unmatched.discard(name)
        cell, watts = rows[name]
        master = inst.getMaster().getName()
        if cell != master:
            raise BadInput(f"{design}: {name} is {cell} in {args.instances} and {master} in the layout")
        kind, reason = classify(inst, clocks)
        for target in (by_class[(kind, reason)], by_group[group_of(kind, reason)]):
            target["cells"] += 1
            for index, kind_of_power in enumerate(PARTS):
                target[kind_of_power] += 1e3 * watts[index]
            target["added"] += added.get(master, 0.0)
        if kind == "other":
            others.append(f"{name} ({master})")
    if unmatched:
        raise BadInput(f"{design}: {len(unmatched)} instances of {args.instances} are not in the layout: {', '.join(sorted(unmatched)[:5])}")

    # print by class and by group
    own_groups = [(group, by_group[group]) for group in GROUPS if group in by_group]
    for master, power in added.items():
        print(f"power groups: each {master} counts with the {power:.4f} mW of its own run")
    print_table(f"{design} by class", [(kind if reason == kind else f"{kind}: {reason}", row)
                                       for (kind, reason), row in sorted(by_class.items(), key=lambda item: -total_of(item[1]))])
    print_table(f"{design} by group", own_groups)
    print_summary(f"{design} by group", own_groups)
    if others:
        print(f"power groups: other: {', '.join(others)}")

    # compare with sign-off's own totals
    print()
    total = summed(row for _, row in own_groups)
    for kind in PARTS:
        ok &= agree(f"{design} {kind}", total[kind], figures[f"{kind}_power_mw"])
    ok &= agree(f"{design} total", total_of(total), figures["power_mw"])
    for name in ("clock", "sequential", "combinational", "macro"):
        if f"{name}_power_mw" in figures:
            print(f"power groups: sign-off's own {name} group: {figures[f'{name}_power_mw']:.3f} mW")
    csv_rows = [[design, name, row["cells"]] + [f"{row[key]:.6f}" for key in PARTS + ["added"]] for name, row in own_groups]

    # Block: the top's own cells and each copy of the partition by the groups
    # of the partition's run, which must be the run that sign-off counted.
    if args.part_csv:
        copies = by_group["partitions"]["cells"]
        if copies == 0:
            raise BadInput(f"{design} places no partition")
        block_groups = []
        for group in GROUPS:
            row = empty()
            if group == "partitions":
                row = dict(by_group[group])
                row["added"] = 0.0
                if total_of(row) == 0.0:
                    continue
                group = "partition views (Liberty)"
            else:
                for key in row:
                    row[key] += by_group[group][key] if group in by_group else 0.0
                    row[key] += copies * partition[group][key] if group in partition else 0.0
            if row["cells"] or total_of(row):
                block_groups.append((group, row))
        print_table(f"block, {copies} x partition + {design}", block_groups)
        print_summary(f"block, {copies} x partition + {design}", block_groups)
        print()
        ok &= agree("block total", total_of(summed(row for _, row in block_groups)), figures["power_mw"])
        csv_rows += [["block", name, row["cells"]] + [f"{row[key]:.6f}" for key in PARTS + ["added"]] for name, row in block_groups]

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "group", "cells", "internal_mw", "switching_mw", "leakage_mw", "added_mw"])
            writer.writerows(csv_rows)
        print(f"power groups: wrote {args.csv}")
    print(f"POWER GROUPS {'PASS' if ok else 'FAIL'} {design}")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BadInput, OSError, json.JSONDecodeError) as error:
        print(f"power groups: {error}")
        print("POWER GROUPS FAIL")
        sys.exit(1)
