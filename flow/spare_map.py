#!/usr/bin/env python3
# ============================================================================
# spare_map.py - spare-cell map of a layout for the hand-off
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the spare-cell map of a layout.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--map", required=True, help="map, one spare cell a line")
    parser.add_argument("--boxes", help="group outlines in um, for the layout picture")
    parser.add_argument("--used", help="spare cells taken by a fix, one name a line: the map marks them, and the "
                        "boxes are theirs")
    arguments = parser.parse_args()
    try:
        masters = spare_check.read_lef(spare_check.lef_paths())
        components, nets, pin_net = spare_check.read_def(arguments.layout, masters)
    except (spare_check.CheckError, OSError, ValueError) as error:
        print(f"spare map: FAIL: {error}")
        return 1

    used = set()
    if arguments.used:
        try:
            used = {line.split()[0] for line in open(arguments.used) if line.strip() and not line.startswith("#")}
        except OSError as error:
            print(f"spare map: FAIL: {error}")
            return 1
        unknown = sorted(name for name in used if name not in components or not spare_check.SPARE_NAME.match(name))
        if unknown:
            print(f"spare map: FAIL: used cells that are not spares of the layout: {', '.join(unknown[:3])}")
            return 1

    rows = []
    used_boxes = {}
    groups = {}
    for name, component in components.items():
        found = spare_check.SPARE_NAME.match(name)
        if not found:
            continue
        if component["box"] is None:
            print(f"spare map: FAIL: {name} is not placed")
            return 1
        group = "x%s_y%s" % (found.group(1), found.group(2))
        x0, y0, x1, y1 = component["box"]
        state = ("used" if name in used else "free",) if arguments.used else ()
        rows.append((group, found.group(3), name, component["master"], x0, y0, component["orient"]) + state)
        if name in used:
            used_boxes[name] = (x0, y0, x1, y1)
        box = groups.get(group, (x0, y0, x1, y1))
        groups[group] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    if not rows:
        print(f"spare map: FAIL: no spare cells in {arguments.layout}")
        return 1

    # Spare clock gates and their tie cells, where the layout has them
    gate_name = re.compile(r"^spare_gate_(\d+)(?:_(off|on))?$")
    gates = 0
    for name, component in components.items():
        found = gate_name.match(name)
        if not found:
            continue
        if component["box"] is None:
            print(f"spare map: FAIL: {name} is not placed")
            return 1
        kind = {"off": "tielo", "on": "tiehi"}.get(found.group(2), "gate")
        state = ("used" if name in used else "free",) if arguments.used else ()
        rows.append(("gate_%s" % found.group(1), kind, name, component["master"], component["box"][0],
                     component["box"][1], component["orient"]) + state)
        gates += kind == "gate"

    with open(arguments.map, "w") as stream:
        stream.write("# Spare cells of the final layout, written by flow/spare_map.py from %s\n"
                     % os.path.basename(arguments.layout))
        stream.write("# Locations are the lower-left corners in um. Inputs are tied to the group's tie cells\n")
        stream.write("# and outputs are open.\n")
        if gates:
            stream.write("# A spare gate clocks the flops of four or more groups; its enable is on its tie-low\n"
                         "# cell and a fix that takes one of those flops moves it to its tie-high cell.\n")
        if arguments.used:
            stream.write("# A used cell serves a fix and is no longer free.\n")
        header = ("group", "kind", "instance", "cell", "x_um", "y_um", "orient") + (("state",) if arguments.used else ())
        line = "%-12s %-6s %-40s %-18s %10s %10s %-6s" + (" %s" if arguments.used else "")
        stream.write((line % header).rstrip() + "\n")
        line = line.replace("%10s", "%10.2f")
        for row in sorted(rows):
            stream.write((line % row).rstrip() + "\n")
    if arguments.boxes:
        with open(arguments.boxes, "w") as stream:
            for label, box in sorted(used_boxes.items() if arguments.used else groups.items()):
                stream.write("%s %.2f %.2f %.2f %.2f\n" % ((label,) + box))
    print(f"spare map: {len(rows)} cells in {len(groups)} groups" + (f" and {gates} gates" if gates else "")
          + f" written to {arguments.map}"
          + (f", {len(used)} used" if arguments.used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
