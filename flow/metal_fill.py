# ============================================================================
# metal_fill.py - front-end, metal and top-metal fill
# ============================================================================
# Run as: klayout -zz -r flow/metal_fill.py -rd input=GDS -rd output=GDS [-rd keepout=FILE [-rd keepout_top=1]]

import sys
import time

import pya

FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)
SEAL_CLEARANCE = 5.0

BLOCK_PREFIXES = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

# ----------------------------------------------------------------------------
# Front-end tile
# ----------------------------------------------------------------------------
# Activ and GatPoly fill share one 5 um tile, a 3 um Activ square under a
# 1.2 um GatPoly strip, so that both global densities are met from the band
# between core and pads, the only front-end space outside the cells. The
# strip keeps 0.4 um from the squares and never crosses them, so no gate is
# drawn. Cell outlines are kept 1.2 um away, which holds both fills off the
# cells' wells, implants and poly.
FRONT_TILE = 5.0
ACTIV_SQUARE = (0.0, 0.0, 3.0, 3.0)
GATPOLY_STRIP = (0.0, 3.4, 5.0, 4.6)
FRONT_CLEARANCE = 1.2

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
# Metal1 to Metal5 take the free space itself, kept 0.45 um from the layer's
# own shapes, opened to the 1 um minimum width and cut by a grid of 1.2 um
# lanes into pieces of at most 3 or 4 um. Square tiles on a fixed pitch reach only
# a tenth of the placed rows, whose via landings leave strips a few microns
# wide between the signal wires; the centre windows of the core then stayed
# under the 25% window minimum. Metal1 to Metal4 keep out of the macros and
# pads, whose own metal is dense. The top metals take 5 x 10 um tiles.
METAL_LANE = 1.2
METAL_CLEARANCE = 0.45
METAL_MIN_WIDTH = 1.0
METAL_MIN_SPACE = 0.6
GRID_UM = 0.005

# Metal2 carries the least routing and takes larger pieces to stay clear of
# its 35% global minimum.
METAL_LAYERS = [
    # name     layer  piece  over_blocks
    ("Metal1",   8,   3.0,   False),
    ("Metal2",  10,   4.0,   False),
    ("Metal3",  30,   3.0,   False),
    ("Metal4",  50,   3.0,   False),
    ("Metal5",  67,   3.0,   True),
]

# Wires listed in the keep-out file (clock trees and the reset distribution)
# get no fill within 2 um on their own layer and within 1 um on the layers
# next to it, which cuts the fill's capacitance on them to about a quarter.
KEEPOUT_SAME_LAYER = 2.0
KEEPOUT_NEXT_LAYER = 1.0

TOP_LAYERS = [
    # name        layer  tile           gap   clearance
    ("TopMetal1", 126,   (5.0, 10.0),   3.05, 3.05),
    ("TopMetal2", 134,   (5.0, 10.0),   3.05, 3.05),
]

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_index(layer, datatype):
    return layout.layer(layer, datatype)


# ----------------------------------------------------------------------------
# Areas open to fill
# ----------------------------------------------------------------------------
seal_ring = pya.Region(top.begin_shapes_rec(layer_index(*EDGE_SEAL))).merged()
inside = seal_ring.holes()
if inside.is_empty():
    print("metal_fill: no seal ring in the layout")
    sys.exit(1)
inside = inside.sized(-um(SEAL_CLEARANCE))

# Outlines of every placed cell and block, from the parents of each cell
outlines = pya.Region()
block_outlines = pya.Region()
block_cells = []
for cell in layout.each_cell():
    if cell.name == "sealring" or cell.name.startswith("VIA_") or cell.cell_index() == top.cell_index():
        continue
    is_block = cell.name.startswith(BLOCK_PREFIXES)
    if is_block:
        block_cells.append(cell.cell_index())
    for parent in cell.each_parent_inst():
        if parent.parent_cell_index() != top.cell_index():
            continue
        box = parent.child_inst().bbox()
        outlines.insert(box)
        if is_block:
            block_outlines.insert(box)
outlines.merge()
block_outlines.merge()


def design_shapes(layer, skip_blocks):
    iterator = top.begin_shapes_rec(layer_index(layer, 0))
    if skip_blocks:
        iterator.unselect_cells(block_cells)
    return pya.Region(iterator)


def place_tiles(area, cell, width, height, gap):
    """Fill area with cell on a pitch of its size plus gap; returns the rest."""
    half = um(gap / 2.0)
    footprint = pya.Box(-half, -half, um(width) + half, um(height) + half)
    # Polygons that take no tile at all come back apart from the rest of
    # the partly filled ones, and both are open to the next pass.
    remaining = pya.Region()
    untouched = pya.Region()
    top.fill_region(area, cell.cell_index(), footprint, pya.Vector(um(width + gap), 0),
                    pya.Vector(0, um(height + gap)), inside.bbox().p1, remaining, pya.Vector(), untouched)
    placed = (area.area() - remaining.area() - untouched.area()) * dbu * dbu
    return placed, remaining + untouched


# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------
started = time.time()
front = layout.create_cell("fill_ActivGatPoly")
front.shapes(layer_index(1, FILL_DATATYPE)).insert(pya.Box(*[um(value) for value in ACTIV_SQUARE]))
front.shapes(layer_index(5, FILL_DATATYPE)).insert(pya.Box(*[um(value) for value in GATPOLY_STRIP]))
front_area = inside - outlines.sized(um(FRONT_CLEARANCE))
placed, _ = place_tiles(front_area, front, FRONT_TILE, FRONT_TILE, 0.0)
print(f"metal_fill: {'ActivGatPoly':<12} tiles over {placed / 1e6:.3f} mm2  in {time.time() - started:5.1f} s")

# ----------------------------------------------------------------------------
# Metals
# ----------------------------------------------------------------------------
def opened(region, width):
    half = um(width / 2.0)
    return region.sized(-half).sized(half)


def lane_grid(piece):
    lanes = pya.Region()
    frame = inside.bbox()
    pitch = um(piece + METAL_LANE)
    for offset in range(frame.left, frame.right, pitch):
        lanes.insert(pya.Box(offset - um(METAL_LANE), frame.bottom, offset, frame.top))
    for offset in range(frame.bottom, frame.top, pitch):
        lanes.insert(pya.Box(frame.left, offset - um(METAL_LANE), frame.right, offset))
    return lanes.merged()


held = {name: pya.Region() for name, _, _, _ in METAL_LAYERS}
keepout_file = globals().get("keepout")
# The held Metal5 wires can also keep the TopMetal1 tiles off them (-rd keepout_top=1).
hold_top = keepout_file and globals().get("keepout_top") == "1"
if keepout_file:
    with open(keepout_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in held:
                print(f"metal_fill: {keepout_file}:{number}: unreadable line: {line.strip()}")
                sys.exit(1)
            held[fields[0]].insert(pya.Box(*[um(float(value)) for value in fields[1:]]))
    if all(region.is_empty() for region in held.values()):
        print(f"metal_fill: {keepout_file} lists no wire")
        sys.exit(1)
    for region in held.values():
        region.merge()
metal_names = [name for name, _, _, _ in METAL_LAYERS]

for name, layer, piece, over_blocks in METAL_LAYERS:
    started = time.time()
    design = design_shapes(layer, not over_blocks)
    blocked = design.sized(um(METAL_CLEARANCE))
    if not over_blocks:
        blocked += block_outlines.sized(um(METAL_CLEARANCE))
    position = metal_names.index(name)
    blocked += held[name].sized(um(KEEPOUT_SAME_LAYER))
    for neighbour in metal_names[max(0, position - 1):position] + metal_names[position + 1:position + 2]:
        blocked += held[neighbour].sized(um(KEEPOUT_NEXT_LAYER))
    allowed = inside - blocked
    fill = opened(allowed, METAL_MIN_WIDTH) - lane_grid(piece)

    # Opening keeps diagonal necks at jogs, pieces may meet at a corner, and
    # beside the pad ring's slanted corners it can grow past the clearance.
    # Each is cut out and the rest opened again; pieces still at fault after
    # three rounds are dropped whole.
    for attempt in range(5):
        fill = opened(fill, METAL_MIN_WIDTH) & allowed
        narrow = fill.width_check(um(METAL_MIN_WIDTH)).polygons()
        crowded = fill.space_check(um(METAL_MIN_SPACE)).polygons()
        if narrow.is_empty() and crowded.is_empty():
            break
        if attempt == 3:
            fill = fill.not_interacting(narrow + crowded)
        else:
            cuts = narrow.extents().sized(um(METAL_MIN_WIDTH / 2.0)) + crowded.extents().sized(um(METAL_MIN_SPACE))
            fill = fill - cuts

    # Clipping at slanted edges leaves vertices off the drawing grid, so the
    # fill is snapped to it and a piece that the snap brings too close or too
    # narrow is dropped.
    fill = fill.snapped(um(GRID_UM), um(GRID_UM))
    faulty = (fill.width_check(um(METAL_MIN_WIDTH)).polygons() + fill.space_check(um(METAL_MIN_SPACE)).polygons()
              + fill.separation_check(design, um(METAL_CLEARANCE) - 1).polygons())
    fill = fill.not_interacting(faulty)

    def fill_faults(fill):
        return (fill.width_check(um(METAL_MIN_WIDTH)).count(), fill.space_check(um(METAL_MIN_SPACE)).count(),
                fill.separation_check(design, um(METAL_CLEARANCE) - 1).count(),
                0 if (fill ^ fill.snapped(um(GRID_UM), um(GRID_UM))).is_empty() else 1)

    # A fault whose marker has no area, such as two corners that meet, is
    # not seen to touch its piece, so such pieces are found again by a
    # marker grown by a grid step.
    faults = fill_faults(fill)
    if any(faults):
        grown = (fill.width_check(um(METAL_MIN_WIDTH)).polygons(um(GRID_UM))
                 + fill.space_check(um(METAL_MIN_SPACE)).polygons(um(GRID_UM))
                 + fill.separation_check(design, um(METAL_CLEARANCE) - 1).polygons(um(GRID_UM)))
        before = fill.count()
        fill = fill.not_interacting(grown)
        print(f"metal_fill: {name} lost {before - fill.count()} pieces at faults without area")
        faults = fill_faults(fill)
    if any(faults):
        print(f"metal_fill: {name} fill has {faults[0]} narrow parts, {faults[1]} close pairs, "
              f"{faults[2]} parts close to the design's own shapes and {faults[3]} off-grid parts")
        sys.exit(1)
    top.shapes(layer_index(layer, FILL_DATATYPE)).insert(fill)
    print(f"metal_fill: {name:<12} {fill.count():>8} pieces over {fill.area() * dbu * dbu / 1e6:.3f} mm2  "
          f"in {time.time() - started:5.1f} s")

for name, layer, (width, height), gap, clearance in TOP_LAYERS:
    started = time.time()
    blocked = design_shapes(layer, False).sized(um(clearance))
    area = (inside - blocked).sized(-um(max(0.0, clearance - gap / 2.0)))
    if name == "TopMetal1" and hold_top:
        area -= held["Metal5"].sized(um(KEEPOUT_NEXT_LAYER))
    cell = layout.create_cell(f"fill_{name}_{width:g}x{height:g}")
    cell.shapes(layer_index(layer, FILL_DATATYPE)).insert(pya.Box(0, 0, um(width), um(height)))
    placed, _ = place_tiles(area, cell, width, height, gap)
    print(f"metal_fill: {name:<12} tiles over {placed / 1e6:.3f} mm2  in {time.time() - started:5.1f} s")

layout.write(output)
