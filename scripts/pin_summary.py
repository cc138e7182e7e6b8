#!/usr/bin/env python3
"""Signal-pin summary of a level, read from its DEF's PINS section.

A report for the integration notes' pin tables (section 3), not a check:
    python3 scripts/pin_summary.py top build/brc_top/final.def
    python3 scripts/pin_summary.py lane build/brc_lane/final.def
For the top it prints each group's edge, layers, count and the span of its
pin centers along the edge; for the lane each group's layers, count and
heights. Both end with the spacing of neighbouring pins. Supply pins are
left out. A pin that falls in no group stops the script.
"""
import re
import sys

TOP_GROUPS = [
    ("scan_, bits 0 to 3", "north", r"scan_(in|out)\[[0-3]\]"),
    ("pix_", "north", r"pix_"),
    ("clk", "north", r"clk$"),
    ("scan_, bits 4 to 7", "north", r"scan_(in|out)\[[4-7]\]"),
    ("s_axil_", "south", r"s_axil_"),
    ("axi_clk_en", "south", r"axi_clk_en$"),
    ("axi_rst_n", "south", r"axi_rst_n$"),
    ("rst_n", "south", r"rst_n$"),
    ("out_", "south", r"out_"),
    ("scan_, the others", "south", r"scan_"),
]
LANE_GROUPS = ["smp_", "cfg_", "trial_", "scale_", "clk", "rst_n", "stat_", "scan_", "coded_"]


def read_pins(path):
    text = open(path).read()
    dbu_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if not dbu_match or not die_match or start < 0 or end < 0:
        sys.exit("error: no UNITS, DIEAREA or PINS section in " + path)
    dbu = int(dbu_match.group(1))
    die = [int(value) / dbu for value in die_match.groups()]
    pins = []
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not place:
            sys.exit("error: pin without layer or place: " + name)
        pins.append((name, layer.group(1), int(place.group(1)) / dbu, int(place.group(2)) / dbu))
    return die, pins


def spacing(values):
    gaps = [b - a for a, b in zip(values, values[1:])]
    return (min(gaps), max(gaps)) if gaps else (0, 0)


def top(die, pins):
    height = die[3]
    rows = {label: [] for label, _, _ in TOP_GROUPS}
    for name, layer, x, y in pins:
        edge = "north" if y > height / 2 else "south"
        for label, group_edge, pattern in TOP_GROUPS:
            if re.match(pattern, name) and group_edge == edge:
                rows[label].append((x, layer))
                break
        else:
            sys.exit(f"error: pin {name} ({edge}) is in no group")
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, {len(pins)} signal pins")
    print(f"{'group':22} {'edge':6} {'layers':8} {'count':>5}  centers, x (um)")
    for label, edge, _ in TOP_GROUPS:
        group = sorted(rows[label])
        if not group:
            sys.exit(f"error: group {label} has no pins")
        layers = ", ".join(sorted({layer for _, layer in group}))
        xs = [x for x, _ in group]
        span = f"{xs[0]:.3f}" if len(xs) == 1 else f"{xs[0]:.3f} to {xs[-1]:.3f}, span {xs[-1] - xs[0]:.3f}"
        print(f"{label:22} {edge:6} {layers:8} {len(group):5}  {span}")
    for edge in ("north", "south"):
        along = sorted((x, layer) for _, layer, x, y in pins if (y > height / 2) == (edge == "north"))
        low, high = spacing([x for x, _ in along])
        print(f"{edge}: {len(along)} pins, neighbours {low:.3f} to {high:.3f} um apart", end="")
        for layer in sorted({layer for _, layer in along}):
            low, high = spacing([x for x, l in along if l == layer])
            print(f"; {layer} {low:.3f} to {high:.3f}", end="")
        print()


def lane(die, pins):
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, {len(pins)} signal pins")
    print(f"{'group':8} {'layers':8} {'count':>5}  centers, y (um), north to south")
    for label in LANE_GROUPS:
        group = sorted(((y, layer) for name, layer, x, y in pins
                        if (name == label if not label.endswith("_") else name.startswith(label))),
                       reverse=True)
        if not group:
            sys.exit(f"error: group {label} has no pins")
        layers = ", ".join(sorted({layer for _, layer in group}))
        ys = [y for y, _ in group]
        heights = f"{ys[0]:.3f}" if len(ys) == 1 else f"{ys[0]:.3f} to {ys[-1]:.3f}"
        print(f"{label:8} {layers:8} {len(group):5}  {heights}")
    counted = sum(1 for name, _, _, _ in pins
                  if any(name == g if not g.endswith("_") else name.startswith(g) for g in LANE_GROUPS))
    if counted != len(pins):
        sys.exit(f"error: {len(pins) - counted} pins are in no group")
    low, high = spacing(sorted(y for _, _, _, y in pins))
    print(f"neighbours {low:.3f} to {high:.3f} um apart")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("top", "lane"):
        sys.exit(__doc__)
    die, pins = read_pins(sys.argv[2])
    (top if sys.argv[1] == "top" else lane)(die, pins)


if __name__ == "__main__":
    main()
