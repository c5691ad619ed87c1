#!/usr/bin/env python3
# ============================================================================
# spare_check.py - spare-cell groups and revision ties of a layout
# ============================================================================
import argparse
import math
import os
import re
import sys

# Cells of a complete group: kind, master and count
GROUP = {
    "inv": ("sg13g2_inv_1", 2),
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 1),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "buf4": ("sg13g2_buf_4", 1),
    "dff": ("sg13g2_dfrbpq_1", 1),
    "tielo": ("sg13g2_tielo", 2),
    "tiehi": ("sg13g2_tiehi", 1),
}
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
SPARE_NAME = re.compile(r"^spare_x(\d+)_y(\d+)_([a-z0-9]+)_(\d+)$")
REVISION_NAME = re.compile(r"u_revision\W+g_bit\W+(\d+)\W+u_(high|low)$")
TIE_FANOUT = 8
REACH_UM = 100.0
KIND_REACH_UM = 200.0
SPARE_SHARE = (2.0, 4.0)
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")

failures = []


class CheckError(Exception):
    pass


def check(name, ok, detail):
    print("%-16s %s  %s" % (name, "pass" if ok else "FAIL", detail))
    if not ok:
        failures.append(name)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path}: missing")
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                             "class": kind.group(1) if kind else "", "pins": pins}
    return masters


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section")
    return match.group(1)


def read_def(path, masters):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    text = open(path).read()
    unit = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not unit:
        raise CheckError(f"{path}: no units")
    unit = float(unit.group(1))
    components = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name = name.replace("\\", "")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if master not in masters:
            raise CheckError(f"{path}: no LEF view of {master}")
        width, height = masters[master]["size"]
        if place:
            x, y = int(place.group(2)) / unit, int(place.group(3)) / unit
            if place.group(4) in ("W", "E", "FW", "FE"):
                width, height = height, width
            components[name] = {"master": master, "status": place.group(1), "orient": place.group(4),
                                "box": (x, y, x + width, y + height)}
        else:
            components[name] = {"master": master, "status": "UNPLACED", "orient": None, "box": None}
    nets = {}
    pin_net = {}
    for kind in ("SPECIALNETS", "NETS"):
        for name, rest in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, kind), re.S | re.M):
            connections = rest.split(" + ")[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in
                    re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections) if inst not in ("*", "PIN")]
            nets.setdefault(name, []).extend(pins)
            for pin in pins:
                pin_net[pin] = (kind, name)
    return components, nets, pin_net


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_groups(components, nets, pin_net, masters, used=frozenset()):
    groups = {}
    for name, component in components.items():
        found = SPARE_NAME.match(name)
        if found:
            groups.setdefault((int(found.group(1)), int(found.group(2))), []).append((found.group(3), name))

    # Count by kind and complete groups
    counts = {kind: 0 for kind in GROUP}
    wrong = []
    complete = {}
    for key, cells in sorted(groups.items()):
        kinds = {}
        for kind, name in cells:
            if name in used:
                continue
            if kind not in GROUP or components[name]["master"] != GROUP[kind][0]:
                wrong.append(name)
                continue
            kinds[kind] = kinds.get(kind, 0) + 1
            counts[kind] += 1
        if all(kinds.get(kind, 0) == count for kind, (master, count) in GROUP.items()) or \
                any(name in used for kind, name in cells):
            boxes = [components[name]["box"] for kind, name in cells if components[name]["box"]]
            if len(boxes) == len(cells):
                complete[key] = centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                        max(b[2] for b in boxes), max(b[3] for b in boxes)))
    spares = [name for cells in groups.values() for kind, name in cells]
    # A group with a cell used by a fix counts as whole for its other cells
    whole = {key: centre for key, centre in complete.items()
             if not any(name in used for kind, name in groups[key])}
    check("groups", len(groups) > 0 and len(complete) == len(groups) and not wrong,
          "%d groups, %d complete, %d with cells used by a fix, %d cells of a wrong kind or master%s"
          % (len(groups), len(whole), len(complete) - len(whole), len(wrong),
             (" (%s)" % ", ".join(wrong[:3])) if wrong else ""))
    complete = whole
    print("                 cells by kind: " + ", ".join("%s %d" % (kind, counts[kind]) for kind in GROUP))

    # Area against the logic's
    spare_area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
                     for name in spares)
    logic_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for name, c in components.items()
                     if masters[c["master"]]["class"] == "CORE" and not PHYSICAL.match(c["master"])
                     and name not in set(spares))
    share = 100.0 * spare_area / logic_area if logic_area else 0.0
    check("area", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          "spares %.0f um2, %.2f%% of the logic's %.0f um2 (bounds %.0f%% to %.0f%%)"
          % (spare_area, share, logic_area, SPARE_SHARE[0], SPARE_SHARE[1]))

    # Standard cells whose reach is judged
    spare_set = set(spares)
    points = []
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or name in spare_set or PHYSICAL.match(component["master"]):
            continue
        if component["box"] is None:
            raise CheckError(f"{name} is not placed")
        points.append((name,) + centre(component["box"]))

    # Reach from every standard cell to a complete group, on the base
    if not used:
        bins = {}
        for key, (x, y) in complete.items():
            bins.setdefault((int(x // REACH_UM), int(y // REACH_UM)), []).append((x, y))
        worst = (0.0, None)
        far = 0
        for name, x, y in points:
            near = math.inf
            bin_x, bin_y = int(x // REACH_UM), int(y // REACH_UM)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for gx, gy in bins.get((bin_x + dx, bin_y + dy), []):
                        near = min(near, math.hypot(gx - x, gy - y))
            if near > REACH_UM:
                far += 1
            if near > worst[0]:
                worst = (near, name)
        check("reach", len(points) > 0 and far == 0,
              "%d standard cells, %d farther than %.0f um from a complete group; farthest %.1f um (%s)"
              % (len(points), far, REACH_UM, worst[0], worst[1]))

    # Reach from every standard cell to a free spare of each kind
    check_kinds(points, groups, components, used)

    # Ties, fanout, placement, clock and scan
    floating, untied, fanout, loose, unclocked, scanned = [], [], [], [], [], []
    overloaded = []
    for key, group_cells in groups.items():
        names = {name for kind, name in group_cells}
        for kind, name in group_cells:
            if name in used:
                continue
            component = components[name]
            pins = masters[component["master"]]["pins"]
            if component["status"] != "FIXED":
                loose.append(name)
            for pin, (direction, use) in pins.items():
                if use in ("POWER", "GROUND"):
                    continue
                entry = pin_net.get((name, pin))
                if direction == "OUTPUT":
                    if component["master"] in TIES:
                        if entry is None or entry[0] != "NETS":
                            floating.append(f"{name}/{pin}")
                            continue
                        if len(nets[entry[1]]) - 1 > TIE_FANOUT:
                            overloaded.append(f"{name}/{pin}")
                        outside = [p for p in nets[entry[1]] if p[0] not in names and p[0] not in used]
                        if outside:
                            fanout.append(f"{name}/{pin} -> {outside[0][0]}")
                    elif entry is not None and len(nets[entry[1]]) > 1:
                        fanout.append(f"{name}/{pin}")
                    continue
                if pin in ("SCD", "SCE"):
                    scanned.append(f"{name}/{pin}")
                if pin == "CLK":
                    driver = None
                    if entry is not None and entry[0] == "NETS":
                        driver = [p for p in nets[entry[1]] if p[0] in components
                                  and masters[components[p[0]]["master"]]["pins"].get(p[1], ("",))[0] == "OUTPUT"]
                    if not driver or any(components[p[0]]["master"] in TIES for p in driver):
                        unclocked.append(name)
                    continue
                if entry is None:
                    floating.append(f"{name}/{pin}")
                    continue
                if entry[0] != "NETS":
                    untied.append(f"{name}/{pin} on {entry[1]}")
                    continue
                drivers = [p for p in nets[entry[1]] if p[0] in names and components[p[0]]["master"] in TIES
                           and p[1] == TIES[components[p[0]]["master"]]]
                if len(drivers) != 1:
                    untied.append(f"{name}/{pin}")
    for label, found, text in (("ties", floating + untied, "inputs floating or not on a tie cell of the group"),
                               ("tie fanout", overloaded, "tie cells over %d loads" % TIE_FANOUT),
                               ("fanout", fanout, "spare outputs that drive a net"),
                               ("fixed", loose, "spares not fixed"),
                               ("clocked", unclocked, "spare flops without a clock"),
                               ("scan", scanned, "spare pins on a scan net")):
        check(label, not found, "%d %s%s" % (len(found), text, (" (%s)" % ", ".join(found[:3])) if found else ""))
    return spare_set


def nearest_sites(points, sites, size=50.0):
    """Distance to the nearest site, and its index, for every point."""
    bins = {}
    for index, (x, y) in enumerate(sites):
        bins.setdefault((int(x // size), int(y // size)), []).append(index)
    result = [(math.inf, None)] * len(points)
    if not bins:
        return result
    low_x, high_x = min(key[0] for key in bins), max(key[0] for key in bins)
    low_y, high_y = min(key[1] for key in bins), max(key[1] for key in bins)
    members = {}
    for index, (x, y) in enumerate(points):
        members.setdefault((int(x // size), int(y // size)), []).append(index)

    for (bin_x, bin_y), indices in members.items():
        # Rings of bins until no farther ring can hold a nearer site
        x0, y0 = bin_x * size, bin_y * size
        x1, y1 = x0 + size, y0 + size
        last = max(bin_x - low_x, high_x - bin_x, bin_y - low_y, high_y - bin_y)
        found = []
        bound = math.inf
        ring = 0
        while True:
            if ring == 0:
                keys = [(bin_x, bin_y)]
            else:
                keys = [(bin_x + step, bin_y + side) for step in range(-ring, ring + 1) for side in (-ring, ring)]
                keys += [(bin_x + side, bin_y + step) for step in range(-ring + 1, ring) for side in (-ring, ring)]
            for key in keys:
                for index in bins.get(key, ()):
                    x, y = sites[index]
                    gap_x = max(x0 - x, 0.0, x - x1)
                    gap_y = max(y0 - y, 0.0, y - y1)
                    found.append((gap_x * gap_x + gap_y * gap_y, index))
                    span_x = max(x - x0, x1 - x)
                    span_y = max(y - y0, y1 - y)
                    bound = min(bound, span_x * span_x + span_y * span_y)
            if ring >= last or (ring * size) ** 2 >= bound:
                break
            ring += 1
        candidates = [(sites[index][0], sites[index][1], index) for gap, index in found if gap <= bound]

        for point in indices:
            x, y = points[point]
            best, nearest = math.inf, None
            for site_x, site_y, index in candidates:
                distance = (site_x - x) ** 2 + (site_y - y) ** 2
                if distance < best:
                    best, nearest = distance, index
            result[point] = (math.sqrt(best), nearest)
    return result


def check_kinds(points, groups, components, used):
    """Largest distance from a standard cell to a free spare of each kind."""
    places = [(x, y) for name, x, y in points]
    rows = []
    far = set()
    worst = (0.0, None, None)
    for kind in GROUP:
        spares = [name for cells in groups.values() for spare_kind, name in cells
                  if spare_kind == kind and components[name]["box"]]
        sites = [centre(components[name]["box"]) for name in spares]
        base = nearest_sites(places, sites)
        fixed = base
        if used and any(name in used for name in spares):
            free = [index for index, name in enumerate(spares) if name not in used]
            again = [point for point, (distance, index) in enumerate(base) if index is None or spares[index] in used]
            renewed = nearest_sites([places[point] for point in again], [sites[index] for index in free])
            fixed = list(base)
            for point, (distance, index) in zip(again, renewed):
                fixed[point] = (distance, None if index is None else free[index])
        row = [kind]
        for column in ((base, fixed) if used else (base,)):
            point = max(range(len(points)), key=lambda index: column[index][0]) if points else None
            row += [column[point][0], points[point][0]] if point is not None else [math.inf, None]
        rows.append(row)
        if used:
            far.update(point for point, (distance, index) in enumerate(fixed) if distance > KIND_REACH_UM)
            if row[3] > worst[0]:
                worst = (row[3], kind, row[4])

    # Per-kind table
    print("                 nearest free spare of each kind, largest distance from a standard cell")
    if used:
        print("                 %-6s %8s  %-44s %8s  %s" % ("kind", "base um", "farthest cell", "fixed um",
                                                           "farthest cell"))
        for kind, base_um, base_cell, fixed_um, fixed_cell in rows:
            print("                 %-6s %8.1f  %-44s %8.1f  %s" % (kind, base_um, base_cell, fixed_um, fixed_cell))
        check("reach after fix", len(points) > 0 and not far and all(math.isfinite(row[3]) for row in rows),
              "%d standard cells, %d farther than %.0f um from a free spare of some kind; farthest %.1f um "
              "from a %s (%s)" % (len(points), len(far), KIND_REACH_UM, worst[0], worst[1], worst[2]))
    else:
        print("                 %-6s %8s  %s" % ("kind", "base um", "farthest cell"))
        for kind, base_um, base_cell in rows:
            print("                 %-6s %8.1f  %s" % (kind, base_um, base_cell))


def check_chains(components, nets, pin_net, spare_set):
    """Spare flops are outside every chain: no scan pin and no load on Q."""
    in_chain = []
    for name in spare_set:
        entry = pin_net.get((name, "Q"))
        if entry is not None and len(nets[entry[1]]) > 1:
            in_chain.append(name)
    flops = sorted(name for name in spare_set if components[name]["master"] == GROUP["dff"][0])
    check("chains", flops and not in_chain, "%d spare flops, listed as spares; %d on a chain"
          % (len(flops), len(in_chain)))


def check_revision(components, nets, pin_net, revision):
    pairs = {}
    for name, component in components.items():
        found = REVISION_NAME.search(name)
        if found:
            pairs.setdefault(int(found.group(1)), {})[found.group(2)] = name
    problems = []
    value = 0
    places = []
    for bit in range(8):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"}:
            problems.append(f"bit {bit} lacks a tie cell")
            continue
        high, low = components[pair["high"]], components[pair["low"]]
        if high["master"] != "sg13g2_tiehi" or low["master"] != "sg13g2_tielo":
            problems.append(f"bit {bit} has wrong masters")
            continue
        if high["status"] != "FIXED" or low["status"] != "FIXED":
            problems.append(f"bit {bit} not fixed")
        if high["box"] is None or low["box"] is None or high["box"][1] != low["box"][1] or \
                min(abs(high["box"][2] - low["box"][0]), abs(low["box"][2] - high["box"][0])) > 1e-6:
            problems.append(f"bit {bit} cells do not abut in one row")
        used = []
        for side, pin in (("high", "L_HI"), ("low", "L_LO")):
            entry = pin_net.get((pair[side], pin))
            if entry is not None and len(nets[entry[1]]) > 1:
                used.append(side)
        if len(used) != 1:
            problems.append(f"bit {bit} drives from {len(used)} cells")
            continue
        value |= (used[0] == "high") << bit
        if high["box"]:
            places.append("%d (%.2f, %.2f)" % (bit, high["box"][0], high["box"][1]))
    check("revision", not problems and value == revision,
          "reads 0x%02X (0x%02X expected)%s" % (value, revision, ("; " + "; ".join(problems[:3])) if problems else ""))
    if places:
        print("                 tie-high cells by bit: " + ", ".join(places))


def lef_paths():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
            os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                         "bondpad_70x70.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in
             ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    return lefs


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell groups and revision ties of a layout.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--rtl", required=True, help="register ring RTL whose REVISION the ties must give")
    parser.add_argument("--used", help="spare cells taken by a fix, one name a line")
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.rtl):
            raise CheckError(f"{arguments.rtl}: missing")
        found = re.search(r"REVISION\s*=\s*8'h([0-9a-fA-F]{2})\s*;", open(arguments.rtl).read())
        if not found:
            raise CheckError(f"{arguments.rtl}: no REVISION")
        used = frozenset()
        if arguments.used:
            used = frozenset(line.split()[0] for line in open(arguments.used) if line.strip() and not line.startswith("#"))
        masters = read_lef(lef_paths())
        components, nets, pin_net = read_def(arguments.layout, masters)
        unknown = sorted(name for name in used if name not in components or not SPARE_NAME.match(name))
        if unknown:
            raise CheckError(f"used cells that are not spares of the layout: {', '.join(unknown[:3])}")
        spare_set = check_groups(components, nets, pin_net, masters, used)
        check_chains(components, nets, pin_net, spare_set - used)
        check_revision(components, nets, pin_net, int(found.group(1), 16))
    except (CheckError, OSError, ValueError) as error:
        print(f"spare check: FAIL: {error}")
        return 1
    print("spare check: %s" % ("FAIL (%s)" % ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
