# ============================================================================
# fill_density.py - layer coverage per density window
# ============================================================================
# Run as: klayout -zz -r flow/fill_density.py -rd input=GDS [-rd output=RPT]
#         [-rd layers=Metal1,Metal2]
#
# Windows of 800 um stepped by 400 um from the seal ring boundary's corner,
# with a last row and column moved back onto the chip's top and right edges.
# This is a report of the fill stage and judges nothing.

import sys
import time

import pya

WINDOW = 800.0
STEP = 400.0
THREADS = 4

# ----------------------------------------------------------------------------
# Layers with density rules
# ----------------------------------------------------------------------------
# name: layer, datatypes counted, slit datatype, global minimum, window minimum
DENSITY_LAYERS = {
    "Activ":     (1,   (0, 20, 22), None, 0.35, 0.25),
    "GatPoly":   (5,   (0, 22),     None, 0.15, None),
    "Metal1":    (8,   (0, 22),     24,   0.35, 0.25),
    "Metal2":    (10,  (0, 22),     24,   0.35, 0.25),
    "Metal3":    (30,  (0, 22),     24,   0.35, 0.25),
    "Metal4":    (50,  (0, 22),     24,   0.35, 0.25),
    "Metal5":    (67,  (0, 22),     24,   0.35, 0.25),
    "TopMetal1": (126, (0, 22),     24,   0.25, None),
    "TopMetal2": (134, (0, 22),     24,   0.25, None),
}
EDGE_SEAL_BOUNDARY = (39, 4)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
chosen = globals().get("layers")
names = chosen.split(",") if chosen else list(DENSITY_LAYERS)
report = open(globals()["output"], "w") if "output" in globals() else sys.stdout
store = pya.DeepShapeStore()
store.threads = THREADS


def region_of(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index), store)


boundary = region_of(*EDGE_SEAL_BOUNDARY)
if boundary.is_empty():
    raise SystemExit("fill_density: no seal ring boundary (39/4) in the layout")
chip = boundary.bbox()
chip_area = boundary.area() * dbu * dbu
window = int(round(WINDOW / dbu))
step = int(round(STEP / dbu))

# ----------------------------------------------------------------------------
# Window grid
# ----------------------------------------------------------------------------
# Each window is two by two pixels of one of up to four rasters, whose
# origins are the chip's corner and the edge-aligned last row and column.


def starts(origin, length):
    count = max(1 + (length - window) // step, 1)
    base = [origin + i * step for i in range(count)]
    edge = [origin + length - window] if length > window + (count - 1) * step else []
    return base, edge


x_base, x_edge = starts(chip.left, chip.width())
y_base, y_edge = starts(chip.bottom, chip.height())
windows = []
for x_list, x_origin in ((x_base, chip.left), (x_edge, x_edge[0] if x_edge else None)):
    for y_list, y_origin in ((y_base, chip.bottom), (y_edge, y_edge[0] if y_edge else None)):
        for x in x_list:
            for y in y_list:
                windows.append((x, y, x_origin, y_origin))
origins = sorted({(w[2], w[3]) for w in windows})
pixels = (max(len(x_base), 1) + 1, max(len(y_base), 1) + 1)


def window_coverage(region):
    rasters = {}
    for x_origin, y_origin in origins:
        rasters[(x_origin, y_origin)] = region.rasterize(
            pya.Point(x_origin, y_origin), pya.Vector(step, step), pya.Vector(step, step), *pixels)
    result = []
    for x, y, x_origin, y_origin in windows:
        raster = rasters[(x_origin, y_origin)]
        column = (x - x_origin) // step
        row = (y - y_origin) // step
        area = sum(raster[row + j][column + i] for i in (0, 1) for j in (0, 1))
        result.append(area / float(window) ** 2)
    return result


# ----------------------------------------------------------------------------
# What the windows hold
# ----------------------------------------------------------------------------
pads, macros, rows = pya.Region(), pya.Region(), pya.Region()
for cell in layout.each_cell():
    name = cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        target = pads
    elif name.startswith("RM_IHPSG13"):
        target = macros
    elif name.startswith("sg13g2_"):
        target = rows
    else:
        continue
    for parent in cell.each_parent_inst():
        if parent.parent_cell_index() == top.cell_index():
            target.insert(parent.child_inst().bbox())
shares = [window_coverage(region.merged()) for region in (pads, macros, rows)]

print(f"fill_density: {input}", file=report)
print(f"chip boundary {chip.to_dtype(dbu)}  area {chip_area / 1e6:.4f} mm2  "
      f"{len(windows)} windows of {WINDOW:g} um", file=report)
print("", file=report)
print("window (x, y) um        pads  macros    rows    band", file=report)
for index, (x, y, _, _) in enumerate(windows):
    pad, macro, row = (share[index] for share in shares)
    band = max(0.0, 1.0 - pad - macro - row)
    print(f"({x * dbu:7.1f}, {y * dbu:7.1f})  {pad:6.1%}  {macro:6.1%}  {row:6.1%}  {band:6.1%}", file=report)
print("", file=report)

# ----------------------------------------------------------------------------
# Coverage per layer
# ----------------------------------------------------------------------------
for name in names:
    started = time.time()
    layer, datatypes, slit, global_min, window_min = DENSITY_LAYERS[name]
    shapes = region_of(layer, datatypes[0])
    for datatype in datatypes[1:]:
        shapes += region_of(layer, datatype)
    if slit is not None:
        shapes -= region_of(layer, slit)
    shapes.merge()
    coverage = shapes.area() * dbu * dbu / chip_area
    fill = region_of(layer, 22).area() * dbu * dbu / chip_area
    densities = window_coverage(shapes)
    lowest = min(range(len(windows)), key=lambda index: densities[index])
    highest = max(range(len(windows)), key=lambda index: densities[index])
    low = [index for index in range(len(windows)) if window_min is not None and densities[index] < window_min]
    state = "below" if coverage < global_min else "meets"
    line = (f"{name:<10} global {coverage:6.2%} ({state} {global_min:.0%}, fill {fill:6.2%})  lowest window "
            f"{densities[lowest]:6.2%} at ({windows[lowest][0] * dbu:.1f}, {windows[lowest][1] * dbu:.1f}), highest "
            f"{densities[highest]:6.2%} at ({windows[highest][0] * dbu:.1f}, {windows[highest][1] * dbu:.1f})")
    if window_min is not None:
        line += f"  below {window_min:.0%}: {len(low)}"
    print(line + f"  [{time.time() - started:.0f} s]", file=report)
    for index in sorted(low, key=lambda index: densities[index]):
        print(f"    {densities[index]:6.2%} at ({windows[index][0] * dbu:7.1f}, {windows[index][1] * dbu:7.1f})",
              file=report)
    report.flush()
