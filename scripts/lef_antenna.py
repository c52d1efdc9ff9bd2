# Antenna figures for the block's abstract LEF
#
#   openroad -no_init -python -exit scripts/lef_antenna.py ODB LEF
#
# OpenROAD's write_abstract_lef gives a pin no antenna figures, so a
# chip-level router cannot judge the wires that it joins to the block. This
# script reads the routed block, and for every signal pin adds to the LEF's
# PIN entry what the block connects to that pin's net inside:
#
#   ANTENNAGATEAREA  the gate area of every cell input on the net (the
#                    kit's figures of each input pin, ANTENNAMODEL OXIDE1);
#   ANTENNADIFFAREA  the diffusion area of every cell output and antenna
#                    diode on the net.
#
# A pin whose net reaches no gate gets no ANTENNAGATEAREA, and one with no
# diffusion no ANTENNADIFFAREA; a pin with neither (an input that the block
# does not read) is named in the script's last line. Metal inside the block (ANTENNAPARTIALMETALAREA)
# is left out. The LEF is rewritten in place through a temporary file. The
# script fails when a pin of the LEF is not a pin of the database or the
# reverse, or when the LEF already carries antenna figures.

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


def main():
    args = sys.argv[1:]
    if len(args) != 2:
        fail("usage: lef_antenna.py ODB LEF")
    odb_path, lef_path = args
    for path in (odb_path, lef_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    areas = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        areas[bterm.getName()] = net_areas(net)

    with open(lef_path) as handle:
        lines = handle.read().split("\n")
    if any("ANTENNAGATEAREA" in line or "ANTENNADIFFAREA" in line for line in lines):
        fail(f"{lef_path} already carries antenna figures")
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
        # The figures go after USE, which write_abstract_lef writes for
        # every pin after DIRECTION.
        if pin is not None and re.match(r"^\s*USE\s+\S+\s*;", line) and not power:
            if pin not in areas:
                fail(f"pin {pin} of the LEF is not a signal pin of {odb_path}")
            gate, diff = areas[pin]
            if gate <= 0.0 and diff <= 0.0:
                bare.append(pin)
            indent = re.match(r"^(\s*)", line).group(1)
            if diff > 0.0:
                out.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;")
            if gate > 0.0:
                out.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                out.append(f"{indent}ANTENNAGATEAREA {gate:.4f} ;")
            seen.add(pin)
        if re.match(r"^\s*END\s+\S+\s*$", line) and pin is not None and line.strip() == f"END {pin}":
            pin = None
    missing = sorted(set(areas) - seen)
    if missing:
        fail(f"{len(missing)} signal pins of the database got no figures in the LEF, such as {missing[0]}")
    temporary = lef_path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(out))
    os.replace(temporary, lef_path)
    gates = sum(1 for gate, _ in areas.values() if gate > 0.0)
    diffs = sum(1 for _, diff in areas.values() if diff > 0.0)
    print(f"lef antenna: {len(seen)} signal pins, {gates} with ANTENNAGATEAREA, {diffs} with ANTENNADIFFAREA, "
          f"written to {lef_path}; with neither: {', '.join(bare) if bare else 'none'}", flush=True)


main()
