#!/usr/bin/env python3
"""Nets and tracks across vertical cuts of the routed guides (the east-west bus cut)."""

import argparse
import re
import sys

# horizontal routing layers and their track pitch in um
PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
# layers that the SRAM macros block
MACRO_BLOCKED = {"M2", "M4"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for match in re.finditer(r"- (\S+) (fakeram\S*) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             components):
        macros.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                       match.group(5)))
    supply = {}
    special = text.split("SPECIALNETS", 1)[1].split("END SPECIALNETS", 1)[0]
    for match in re.finditer(r"(?:NEW|ROUTED) (M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                             special):
        layer, width = match.group(1), int(match.group(2)) / units
        y = int(match.group(4)) / units
        horizontal = match.group(6) == "*" or int(match.group(6)) == int(match.group(4))
        if horizontal and layer in PITCH:
            supply.setdefault(layer, []).append((y - width / 2, y + width / 2))
    return units, die, macros, supply


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_guides(path):
    crossing = []
    with open(path) as handle:
        net = None
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line == "(":
                continue
            if line == ")":
                net = None
                continue
            fields = line.split()
            if len(fields) == 1:
                net = fields[0]
                continue
            x1, y1, x2, y2 = (int(v) for v in fields[:4])
            crossing.append((net, fields[4], x1, y1, x2, y2))
    return crossing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cuts", nargs="+", type=float, required=True, help="x of each cut in um")
    args = parser.parse_args()

    units, die, macros, supply = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    guides = read_guides(args.guides)
    if not guides:
        sys.exit("cut_usage: no guides read")

    print(f"{'cut x':>8} {'layer':>5} {'nets':>6} {'tracks':>7} {'share':>6}")
    for cut in args.cuts:
        x = cut * units
        for layer, pitch in PITCH.items():
            nets = {net for net, guide_layer, x1, y1, x2, y2 in guides
                    if guide_layer == layer and x1 < x < x2}
            # free height along the cut: die less blocking macros and straps
            blocked = []
            if layer in MACRO_BLOCKED:
                for master, mx, my, orient in macros:
                    width, height = sizes[master]
                    if orient in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    if mx <= cut <= mx + width:
                        blocked.append((my, my + height))
            blocked += supply.get(layer, [])
            blocked.sort()
            covered = 0.0
            end = die[1]
            for low, high in blocked:
                low = max(low, end)
                if high > low:
                    covered += high - low
                    end = high
            tracks = int((die[3] - die[1] - covered) / pitch)
            share = len(nets) / tracks if tracks else float("inf")
            print(f"{cut:8.1f} {layer:>5} {len(nets):6d} {tracks:7d} {100 * share:5.0f}%")


if __name__ == "__main__":
    main()
