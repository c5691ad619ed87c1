# ============================================================================
# gds_compare.py - layers that a metal-only change leaves as they were
# ============================================================================
# klayout -zz -r flow/gds_compare.py -rd base=BASE.gds -rd changed=NEW.gds
#         -rd report=REPORT [-rd top=CELL]
#
# Every layer and datatype below Metal1 (wells, implants, active, poly,
# contacts and every marker layer) must be the same in both layouts: their
# exclusive-or, taken over the whole top cell, is empty. Metal1 to TopMetal2
# and the vias between them may differ and are only counted. The script
# writes a line a layer and ends with PASS or FAIL; it fails when a layout is
# missing, has no such top cell, or a layer exists in one layout only.
import sys

import pya

# GDS layer numbers of Metal1 to TopMetal2 and Via1 to TopVia2 in the kit's
# stream map, all datatypes (drawing, pin, fill, obstruction and text)
METAL_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}


def fail_early(text):
    print("gds_compare: FAIL, " + text)
    sys.exit(1)


try:
    base_path = base  # noqa: F821 (set by -rd)
    changed_path = changed  # noqa: F821
    report_path = report  # noqa: F821
except NameError:
    fail_early("base, changed and report must be given with -rd")
top_name = globals().get("top", "cachalot_chip")

layouts = []
for path in (base_path, changed_path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:  # a missing or broken file is a failure
        fail_early(f"{path}: {error}")
    if not layout.has_cell(top_name):
        fail_early(f"{path}: no top cell {top_name}")
    layouts.append(layout)

if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
    fail_early("the layouts have different database units")


def layer_map(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


maps = [layer_map(layout) for layout in layouts]
keys = sorted(set(maps[0]) | set(maps[1]))
store = pya.DeepShapeStore()
store.threads = 4

lines = []
failures = 0
metal_keys = 0
for key in keys:
    regions = []
    for layout, found in zip(layouts, maps):
        if key in found:
            top = layout.cell(top_name)
            regions.append(pya.Region(top.begin_shapes_rec(found[key]), store))
        else:
            regions.append(None)
    if key[0] in METAL_LAYERS:
        metal_keys += 1
        counts = ["-" if region is None else str(region.count()) for region in regions]
        lines.append("%4d/%-3d  metal or via, may change   shapes %s -> %s" % (key[0], key[1], *counts))
        continue
    if None in regions:
        failures += 1
        side = "base" if regions[0] is None else "changed"
        lines.append("%4d/%-3d  FAIL  missing in the %s layout" % (key[0], key[1], side))
        continue
    difference = regions[0] ^ regions[1]
    count = difference.count()
    if count:
        failures += 1
        box = difference.bbox()
        lines.append("%4d/%-3d  FAIL  %d shapes differ, within %s um" %
                     (key[0], key[1], count, box.to_dtype(layouts[0].dbu)))
    else:
        lines.append("%4d/%-3d  same                       shapes %d" % (key[0], key[1], regions[0].count()))

verdict = "PASS" if failures == 0 and len(keys) > metal_keys else "FAIL"
if len(keys) == metal_keys:
    lines.append("no layer below Metal1 was found")
summary = "gds_compare: %s, %d layers below Metal1 compared, %d differ; %d metal and via layers not compared" % (
    verdict, len(keys) - metal_keys, failures, metal_keys)
with open(report_path, "w") as stream:
    stream.write("Base    %s\nChanged %s\nTop     %s\n\n" % (base_path, changed_path, top_name))
    stream.write("\n".join(lines) + "\n\n" + summary + "\n")
print(summary)
sys.exit(0 if verdict == "PASS" else 1)
