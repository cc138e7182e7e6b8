#!/usr/bin/env python3
"""Routed wire of clock leaf nets per layer, read from a DEF's NETS section.

A report, not a check: it prints the total length per layer of the nets whose
names match a pattern (the tree builder's leaf nets and the clock-leaf split's
nets by default) and the nets with the most wire on M2 and M3.

    python3 scripts/clock_leaf_layers.py build/brc_lane/final.def [PATTERN]
"""
import collections
import re
import sys


def path_length(points):
    return sum(abs(a - c) + abs(b - d) for (a, b), (c, d) in zip(points, points[1:]))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    pattern = re.compile(sys.argv[2] if len(sys.argv) == 3 else r"clknet_.*leaf|_split")
    dbu = None
    in_nets = False
    statement = ""
    per_net = {}
    with open(sys.argv[1]) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match or not pattern.search(match.group(1)):
                continue
            lengths = collections.Counter()
            for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                tokens = part.split()
                if not tokens:
                    continue
                points = []
                x = y = None
                for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                    x = x if point.group(1) == "*" else int(point.group(1))
                    y = y if point.group(2) == "*" else int(point.group(2))
                    points.append((x, y))
                lengths[tokens[0]] += path_length(points)
            per_net[match.group(1)] = lengths
    if dbu is None or not in_nets:
        sys.exit("error: no UNITS or NETS section in " + sys.argv[1])
    if not per_net:
        sys.exit("error: no net matches the pattern")
    total = collections.Counter()
    for lengths in per_net.values():
        total.update(lengths)
    wire = sum(total.values())
    print(f"{len(per_net)} nets, {wire / dbu:.1f} um of wire")
    for layer, length in sorted(total.items()):
        print(f"{layer:4} {length / dbu:10.1f} um {100 * length / wire:5.1f}%")
    print("most wire on M2 and M3:")
    worst = sorted(per_net.items(), key=lambda item: -(item[1]["M2"] + item[1]["M3"]))
    for name, lengths in worst[:8]:
        layers = ", ".join(f"{layer} {length / dbu:.1f}" for layer, length in sorted(lengths.items()) if length)
        print(f"  {name}: {layers} um")


if __name__ == "__main__":
    main()
