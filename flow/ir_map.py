#!/usr/bin/env python3
# ============================================================================
# ir_map.py - static IR drop map of each rail
# ============================================================================
import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_hotspots import VoltageFileError, hotspots, read_nodes  # noqa: E402

# Colour ramp from no drop to the top of the scale
RAMP = [(0.00, 0x20206a), (0.25, 0x2b6cb0), (0.50, 0x38b2ac), (0.70, 0xd6d63a),
        (0.85, 0xed8936), (1.00, 0xc53030)]

MACRO_PREFIX = "RM_IHPSG13_"


def read_def(path):
    """Die outline and the SRAM macros' outlines, in um, from a DEF."""
    unit = None
    die = None
    macros = []
    sizes = {}
    lef_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    in_components = False
    with open(path) as stream:
        for line in stream:
            if unit is None and line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) / unit for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and MACRO_PREFIX in line:
                match = re.search(r"-\s+(\S+)\s+(" + MACRO_PREFIX + r"\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not match:
                    raise ValueError(f"{path}: macro line not understood: {line.strip()}")
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sizes[master] = read_lef_size(os.path.join(lef_dir, f"{master}.lef"), master)
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(x) / unit, float(y) / unit
                macros.append((name, x, y, x + width, y + height))
    if unit is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return die, macros


def read_lef_size(path, master):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"{path}: no SIZE of {master}")
    return float(match.group(1)), float(match.group(2))


def ramp_colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            channels = [round(((low_colour >> shift) & 255) * (1 - mix) + ((high_colour >> shift) & 255) * mix)
                        for shift in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return RAMP[-1][1]


def drop_grid(nodes, power, supply, box, step):
    """Worst drop in mV of each step x step bin; None where no node lies."""
    x0, y0, x1, y1 = box
    columns = int((x1 - x0) / step) + 1
    rows = int((y1 - y0) / step) + 1
    grid = [None] * (columns * rows)
    for x, y, volts, _layer, _node in nodes:
        column = int((x - x0) / step)
        row = int((y - y0) / step)
        if not (0 <= column < columns and 0 <= row < rows):
            continue
        drop = ((supply - volts) if power else volts) * 1e3
        index = row * columns + column
        if grid[index] is None or drop > grid[index]:
            grid[index] = drop
    return grid, columns, rows


def draw(net, nodes, supply, die, macros, scale_mv, step, count, merge_um, path, pixels):
    power, kept = hotspots(nodes, supply, count, merge_um)
    worst_mv = kept[0][0] * 1e3
    top_mv = scale_mv or worst_mv
    grid, columns, rows = drop_grid(nodes, power, supply, die, step)

    # Heat map as a false-colour image, with empty bins left out
    mapping = klay.ImageDataMapping()
    mapping.clear_colormap()
    for share, colour in RAMP:
        mapping.add_colormap_entry(share, colour)
    image = klay.Image(columns, rows, [value if value is not None else 0.0 for value in grid])
    for index, value in enumerate(grid):
        if value is None:
            image.set_mask(index % columns, index // columns, False)
    image.data_mapping = mapping
    image.min_value = 0.0
    image.max_value = top_mv
    image.trans = kdb.DCplxTrans(step, 0, False, kdb.DVector(die[0], die[1]))

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"{net}_drop")
    outline = layout.layer(1, 0)
    marks = layout.layer(2, 0)
    legend = layout.layer(3, 0)
    labels = layout.layer(4, 0)

    width = die[2] - die[0]
    height = die[3] - die[1]
    text_size = width / 60
    top.shapes(outline).insert(kdb.DBox(*die))
    for _name, x0, y0, x1, y1 in macros:
        top.shapes(outline).insert(kdb.DBox(x0, y0, x1, y1))

    # Worst locations, numbered in the list beside the scale
    cross = width / 120
    for rank, (_drop, (x, y, _volts, _layer, _node)) in enumerate(kept, start=1):
        top.shapes(marks).insert(kdb.DBox(x - cross, y - cross / 4, x + cross, y + cross / 4))
        top.shapes(marks).insert(kdb.DBox(x - cross / 4, y - cross, x + cross / 4, y + cross))
        if rank == 1:
            top.shapes(marks).insert(kdb.DText("1", kdb.DTrans(kdb.DVector(x + cross, y + cross))))

    # Scale and the worst locations beside the die
    bar_x = die[2] + width * 0.04
    bar_width = width * 0.04
    steps = 10
    top.shapes(legend).insert(kdb.DBox(bar_x, die[1], bar_x + bar_width, die[1] + height / 2))
    for level in range(0, steps + 1, 2):
        value = top_mv * level / steps
        top.shapes(labels).insert(kdb.DText(f"{value:.2f} mV  {100 * value / 1e3 / supply:.3f}%",
                                            kdb.DTrans(kdb.DVector(bar_x + bar_width * 1.3,
                                                                   die[1] + height / 2 * level / steps))))
    line = height / 25
    for rank, (drop, (x, y, _volts, _layer, _node)) in enumerate(kept, start=1):
        top.shapes(labels).insert(kdb.DText(f"{rank}  {drop * 1e3:.3f} mV  ({x:.0f}, {y:.0f})",
                                            kdb.DTrans(kdb.DVector(bar_x, die[3] - rank * line))))
    top.shapes(labels).insert(kdb.DText(f"{net} drop, {len(nodes)} pins, {step:g} um bins",
                                        kdb.DTrans(kdb.DVector(die[0], die[3] + height * 0.02))))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", f"{text_size:g}")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    cell_view = view.show_layout(layout, False)
    view.clear_layers()
    for layer, pattern, line in ((outline, 1, 2), (marks, 0, 1), (legend, 1, 1), (labels, 1, 1)):
        properties = klay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = cell_view
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = pattern
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.insert_image(image)

    # The scale bar as a second image of the same ramp
    pixel = height / 2 / 100
    bar_columns = max(1, round(bar_width / pixel))
    bar = klay.Image(bar_columns, 100, [top_mv * (row + 0.5) / 100 for row in range(100) for _ in range(bar_columns)])
    bar.data_mapping = mapping
    bar.min_value = 0.0
    bar.max_value = top_mv
    bar.trans = kdb.DCplxTrans(pixel, 0, False, kdb.DVector(bar_x, die[1]))
    view.insert_image(bar)

    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] - width * 0.02, die[1] - height * 0.02,
                           die[2] + width * 0.45, die[3] + height * 0.07))
    view.save_image(path, pixels, round(pixels * 1.09 / 1.47))
    return worst_mv


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of each rail as a PNG map.")
    parser.add_argument("--dir", default="build/signoff/cachalot/ir", help="folder of NET.voltage.csv files")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die and macros")
    parser.add_argument("--out", required=True, help="folder for NET_drop.png")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in V")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale; default the rail's worst drop")
    parser.add_argument("--bin-um", type=float, default=10.0)
    parser.add_argument("--count", type=int, default=5, help="worst locations marked")
    parser.add_argument("--merge-um", type=float, default=20.0)
    parser.add_argument("--pixels", type=int, default=1000, help="width of the picture")
    arguments = parser.parse_args()

    try:
        die, macros = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"ir map: FAIL: {error}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    status = 0
    for net in arguments.nets:
        try:
            nodes = read_nodes(os.path.join(arguments.dir, f"{net}.voltage.csv"))
        except (VoltageFileError, OSError, UnicodeDecodeError) as error:
            print(f"ir map: FAIL: {error}")
            status = 1
            continue
        path = os.path.join(arguments.out, f"{net}_drop.png")
        worst = draw(net, nodes, arguments.supply, die, macros, arguments.scale_mv, arguments.bin_um,
                     arguments.count, arguments.merge_um, path, arguments.pixels)
        print(f"{net}: worst {worst:.3f} mV, {len(macros)} macros, wrote {path}")
    print(f"ir map: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
