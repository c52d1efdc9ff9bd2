#!/usr/bin/env python3
# Partition LEF for the top's routing

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--drop-layer", required=True)
args = parser.parse_args()

lines = open(args.source).read().split("\n")
kept = []
in_obs = False
layer = None
dropped = 0
for line in lines:
    word = line.strip()
    if word == "OBS":
        in_obs = True
    elif in_obs and word == "END":
        in_obs = False
    if in_obs:
        match = re.match(r"LAYER (\S+)", word)
        if match:
            layer = match.group(1)
        if layer == args.drop_layer and (word.startswith("LAYER") or word.startswith("RECT") or word.startswith("POLYGON")):
            dropped += word.startswith("RECT") or word.startswith("POLYGON")
            continue
    kept.append(line)

if dropped == 0:
    sys.exit(f"part_lef: no {args.drop_layer} obstruction in {args.source}")

# count the pins' antenna lines, which pass unchanged
antennas = sum(line.strip().startswith("ANTENNA") for line in kept)

# Leave an equal copy untouched, so that make sees no change.
text = "\n".join(kept)
try:
    same = open(args.target).read() == text
except FileNotFoundError:
    same = False
if not same:
    open(args.target, "w").write(text)
print(f"part_lef: {args.target} without {dropped} {args.drop_layer} obstructions, with {antennas} antenna lines"
      f"{' (unchanged)' if same else ''}")
