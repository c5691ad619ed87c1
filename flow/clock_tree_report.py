#!/usr/bin/env python3
# ============================================================================
# clock_tree_report.py - the core clock tree of a DEF, level by level
# ============================================================================
"""Walks the core clock tree of a DEF from the trunk's tap net (the highest
numbered clock_trunk_N_net) through buffers and clock gates, and reports the
buffers and gates of each level with their cells, the sinks at each depth
and the buffers' fanout. A DEF without the tap net fails."""

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "GCLK", "Y", "Q"}
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$|^sg13g2_s?lgcp_\d+$")


def parse(path):
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            body, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", body)
                if match:
                    components[match.group(1)] = match.group(2)
            else:
                match = re.match(r"\s*-\s+(\S+)", body)
                if match:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
                    nets[match.group(1)] = [(inst, pin) for inst, pin in pins if inst != "PIN"]
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    components, nets = parse(args.def_file)
    driven = {}
    loads = {}
    for net, pins in nets.items():
        loads[net] = [(inst, pin) for inst, pin in pins if pin not in OUTPUTS]
        for inst, pin in pins:
            if pin in OUTPUTS:
                driven[inst] = net

    taps = [net for net in nets if re.fullmatch(r"clock_trunk_\d+_net", net)]
    if not taps:
        print(f"clock_tree_report: FAIL: {args.def_file} holds no clock trunk net")
        return 1
    tap = max(taps, key=lambda net: int(net.split("_")[2]))

    level_cells = collections.defaultdict(collections.Counter)
    sink_depths = collections.Counter()
    fanouts = collections.Counter()
    stack = [(tap, 0)]
    seen = set()
    while stack:
        net, depth = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master = components.get(inst, "")
            if TREE_CELL.match(master) and inst in driven and pin in ("A", "CLK"):
                level_cells[depth + 1][master] += 1
                if master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv"):
                    fanouts[len(loads.get(driven[inst], []))] += 1
                stack.append((driven[inst], depth + 1))
            else:
                sink_depths[depth] += 1

    buffers = sum(count for cells in level_cells.values() for master, count in cells.items()
                  if not "lgcp" in master)
    gates = sum(count for cells in level_cells.values() for master, count in cells.items() if "lgcp" in master)
    print(f"tap net {tap}: {buffers} buffers, {gates} clock gates, {sum(sink_depths.values())} sinks, "
          f"deepest sink at level {max(sink_depths)}")
    for depth in sorted(level_cells):
        cells = ", ".join(f"{master} {count}" for master, count in sorted(level_cells[depth].items()))
        print(f"level {depth:2d}: {sum(level_cells[depth].values()):5d}  {cells}")
    print("sinks by depth: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(sink_depths.items())))
    print("buffers by fanout: " + ", ".join(f"{fanout}: {count}" for fanout, count in sorted(fanouts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
