#!/usr/bin/env python3
# ==============================================================================
# mesh_drop.py          Estimated static drop of the top's upper grid
# ==============================================================================

"""Resistor model of one rail of the top's M7, M8 and M9 straps.

Current is drawn uniformly at the M7 straps, which feed the lanes' M6 supply
pins and the spine's M6 straps, and the bumps hold the M9 straps at the
supply. The drop below M7 (the lane's own grid) is not modelled. Prints the
worst drop of the rail for each grid given on the command line as
M8M9_WIDTH:M8M9_PITCH, in um.
"""

import sys

import numpy as np

# Die, bump plan and load
DIE_X, DIE_Y = 357.858, 362.070
BUMP_PITCH   = 43.2
PAD_POINTS   = (-6.0, 0.0, 6.0)
VOLTAGE      = 0.7
CURRENT      = 3.6e-6          # A/um2: 100 mA over a lane's 27,900 um2

# Sheet resistance (ohm/square) and via resistance per crossing (ohm)
SHEET        = 0.4
VIA_78       = 0.5
VIA_89       = 0.1

# M7 straps of one rail
M7_WIDTH, M7_PITCH, M7_OFFSET = 0.544, 10.8, 2.0

STEP         = 1.35


def positions(offset, pitch, length):
    return np.arange(offset, length, pitch)


def solve(width89, pitch89):
    xs9 = positions(4.0, pitch89, DIE_X)
    ys8 = positions(4.0, pitch89, DIE_Y)
    xs7 = positions(M7_OFFSET, M7_PITCH, DIE_X)
    ys = np.arange(0.0, DIE_Y, STEP)
    xs = np.arange(0.0, DIE_X, STEP)

    # Node numbering: M9 straps along y, M8 along x, M7 along y
    nodes = 0
    m9 = np.arange(len(xs9) * len(ys)).reshape(len(xs9), len(ys)) + nodes
    nodes += m9.size
    m8 = np.arange(len(ys8) * len(xs)).reshape(len(ys8), len(xs)) + nodes
    nodes += m8.size
    m7 = np.arange(len(xs7) * len(ys)).reshape(len(xs7), len(ys)) + nodes
    nodes += m7.size

    rows, cols, conductances = [], [], []

    def link(a, b, g):
        rows.append(a)
        cols.append(b)
        conductances.append(np.broadcast_to(g, np.shape(a)).astype(float))

    g89 = width89 / (SHEET * STEP)
    g7 = M7_WIDTH / (SHEET * STEP)
    link(m9[:, :-1].ravel(), m9[:, 1:].ravel(), g89)
    link(m8[:, :-1].ravel(), m8[:, 1:].ravel(), g89)
    link(m7[:, :-1].ravel(), m7[:, 1:].ravel(), g7)

    # Vias at crossings, on the nearest node of each strap
    iy8 = np.rint(ys8 / STEP).astype(int).clip(0, len(ys) - 1)
    ix9 = np.rint(xs9 / STEP).astype(int).clip(0, len(xs) - 1)
    ix7 = np.rint(xs7 / STEP).astype(int).clip(0, len(xs) - 1)
    link(m9[:, iy8].ravel(), m8[:, ix9].T.ravel(), 1.0 / VIA_89)
    link(m7[:, iy8].ravel(), m8[:, ix7].T.ravel(), 1.0 / VIA_78)

    rows = np.concatenate(rows)
    cols = np.concatenate(cols)
    conductances = np.concatenate(conductances)

    # Load on M7, a strap's share of the area per node
    load = np.zeros(nodes)
    load[m7.ravel()] = CURRENT * M7_PITCH * STEP

    # Bumps on every second strap of the rail, three points across the pad
    fixed = np.zeros(nodes, dtype=bool)
    bump_rows = np.arange(BUMP_PITCH / 2, DIE_Y, BUMP_PITCH)
    every = max(1, int(round(BUMP_PITCH / pitch89)))
    for strap in range(0, len(xs9), every):
        for y in bump_rows:
            for offset in PAD_POINTS:
                index = int(round((y + offset) / STEP))
                if 0 <= index < len(ys):
                    fixed[m9[strap, index]] = True

    # Conjugate gradients on the free nodes, drop measured from the supply
    diagonal = np.zeros(nodes)
    np.add.at(diagonal, rows, conductances)
    np.add.at(diagonal, cols, conductances)

    def apply(v):
        out = diagonal * v
        np.add.at(out, rows, -conductances * v[cols])
        np.add.at(out, cols, -conductances * v[rows])
        out[fixed] = 0.0
        return out

    drop = np.zeros(nodes)
    residual = load.copy()
    residual[fixed] = 0.0
    direction = residual / diagonal
    preconditioned = direction.copy()
    rho = residual @ preconditioned
    for _ in range(20000):
        product = apply(direction)
        alpha = rho / (direction @ product)
        drop += alpha * direction
        residual -= alpha * product
        if np.linalg.norm(residual) < 1e-12 * np.linalg.norm(load):
            break
        preconditioned = residual / diagonal
        rho_next = residual @ preconditioned
        direction = preconditioned + (rho_next / rho) * direction
        rho = rho_next
    else:
        raise SystemExit("mesh_drop: no convergence")

    worst7 = drop[m7.ravel()].max()
    worst8 = drop[m8.ravel()].max()
    total = CURRENT * DIE_X * DIE_Y
    return worst7, worst8, total


def main():
    grids = sys.argv[1:] or ["1.6:21.6", "3.2:10.8"]
    print("M8/M9 width  pitch   die current   worst at M8    worst at M7")
    for grid in grids:
        width, pitch = (float(value) for value in grid.split(":"))
        worst7, worst8, total = solve(width, pitch)
        print(f"{width:8.2f} um {pitch:6.1f} um  {1e3 * total:7.1f} mA"
              f"   {1e3 * worst8:5.2f} mV {100 * worst8 / VOLTAGE:4.2f}%"
              f"   {1e3 * worst7:5.2f} mV {100 * worst7 / VOLTAGE:4.2f}%")


if __name__ == "__main__":
    main()
