#!/usr/bin/env python3
# ============================================================================
# fill_field.py - wire-to-fill capacitance by a two-dimensional field solve
# ============================================================================
"""Gives the field-solution figures that flow/fill_timing.tcl holds in its
field_rules table (run by hand, about a minute a case)."""

import numpy as np, sys, time
EPS = 8.854e-18 * 4.1  # F/um
# bottoms and thickness of metals (um above substrate), from the kit's ITF stack
METAL = {"GatPoly": (0.80, 0.16), "Metal1": (1.48, 0.42), "Metal2": (2.40, 0.49), "Metal3": (3.43, 0.49),
         "Metal4": (4.46, 0.49), "Metal5": (5.49, 0.49), "TopMetal1": (6.83, 2.0), "TopMetal2": (11.63, 3.0)}
ORDER = ["GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

def solve(layer, width, filled, h=0.01, parts=('lateral', 'planes'), gap=None, half_width=7.0, top=13.0, iters=20000, tol=1e-7):
    nx = int(round(half_width / h)) + 1
    ny = int(round(top / h)) + 1
    x = np.arange(nx) * h          # x=0 is the wire centre (mirror plane)
    y = np.arange(ny) * h
    X, Y = np.meshgrid(x, y, indexing="xy")
    fixed = np.zeros((ny, nx), bool)
    value = np.zeros((ny, nx))
    fixed[0, :] = True             # substrate
    bottom, thick = METAL[layer]
    def box(x0, x1, y0, y1):
        return (X >= x0 - 1e-9) & (X <= x1 + 1e-9) & (Y >= y0 - 1e-9) & (Y <= y1 + 1e-9)
    wire = box(0, width / 2, bottom, bottom + thick)
    if filled:
        # same layer: 1 um pieces at 0.45, 0.6 apart, out to the edge
        default_gap, piece, pitch = (3.05, 5.0, 8.05) if layer.startswith("Top") else (0.45, 1.0, 1.6)
        gap = default_gap if gap is None else gap
        x0 = width / 2 + gap
        while 'lateral' in parts and x0 < half_width:
            fixed |= box(x0, min(x0 + piece, half_width), bottom, bottom + thick)
            x0 += pitch
        i = ORDER.index(layer)
        for other in (ORDER[i - 1] if i > 0 else None, ORDER[i + 1] if i + 1 < len(ORDER) else None):
            if other and 'planes' in parts:
                b, t = METAL[other]
                fixed |= box(0, half_width, b, b + t)
    fixed |= wire
    value[wire] = 1.0
    phi = np.where(wire, 1.0, 0.0)
    # initial guess: linear decay
    free = ~fixed
    omega = 2.0 / (1.0 + np.pi / max(nx, ny)) 
    red = ((np.add.outer(np.arange(ny), np.arange(nx))) % 2 == 0)
    last = None
    for it in range(iters):
        for colour in (red, ~red):
            p = np.pad(phi, 1, mode="edge")  # Neumann at sides and top (edge copy); bottom fixed anyway
            avg = 0.25 * (p[:-2, 1:-1] + p[2:, 1:-1] + p[1:-1, :-2] + p[1:-1, 2:])
            m = colour & free
            phi[m] += omega * (avg[m] - phi[m])
        if it % 200 == 0:
            gx = np.diff(phi, axis=1); gy = np.diff(phi, axis=0)
            energy = (gx ** 2).sum() + (gy ** 2).sum()
            c = 2 * EPS * energy * 1e18  # aF/um, both halves
            if last is not None and abs(c - last) < tol * c * 200:
                break
            last = c
    return c, it

if __name__ == "__main__":
    layer = sys.argv[1]; width = float(sys.argv[2]); h = float(sys.argv[3]) if len(sys.argv) > 3 else 0.01
    half = float(sys.argv[4]) if len(sys.argv) > 4 else 7.0
    top = float(sys.argv[5]) if len(sys.argv) > 5 else 13.0
    for filled in (False, True):
        t = time.time()
        c, it = solve(layer, width, filled, h=h, half_width=half, top=top)
        print(f"{layer} w={width} h={h} filled={filled}: C = {c:.1f} aF/um ({it} iterations, {time.time()-t:.0f} s)", flush=True)


def components(layer, width, h=0.02):
    for parts in (("lateral",), ("planes",)):
        c, it = solve(layer, width, True, h=h, parts=parts)
        print(f"{layer} w={width} h={h} {'+'.join(parts)}: C = {c:.1f} aF/um ({it} iterations)", flush=True)
