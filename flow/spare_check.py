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

# Revision B's groups, gates, ties and bounds
REVB_GROUP = {
    "inv": ("sg13g2_inv_1", 1),
    "nand2": ("sg13g2_nand2_1", 1),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "buf4": ("sg13g2_buf_4", 1),
    "dff": ("sg13g2_sdfrbpq_1", 1),
    "diode": ("sg13g2_antennanp", 1),
    "tielo": ("sg13g2_tielo", 1),
    "tiehi": ("sg13g2_tiehi", 1),
}
REVB_LOGIC_INPUTS = 14
FLOP_OWN_PINS = ("SCD", "SCE", "CLK", "RESET_B")
GATE_MASTER = "sg13g2_slgcp_1"
GATE_NAME = re.compile(r"^spare_gate_(\d+)$")
GATE_TIE_NAME = re.compile(r"^spare_gate_(\d+)_(off|on)$")
GATE_GROUPS = 4
RESET_LEAF = re.compile(r"^reset_tree_core_")
TRUNK_NAME = re.compile(r"^clock_trunk_(\d+)$")
REVB_KIND_BOUND_UM = 115.0
REVB_KIND_MARGIN = 0.95
REVISION_READER_UM = 30.0
CORRIDOR_UM = 15.0
CHAIN_COUNT = 8
REVB_PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
PASS_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")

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


def declared(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    if not match:
        raise CheckError(f"no {name} section")
    return int(match.group(1))


def read_def(path, masters, strict=False):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    text = open(path).read()
    unit = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not unit:
        raise CheckError(f"{path}: no units")
    unit = float(unit.group(1))
    components = {}
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M)
    if strict and len(entries) != declared(text, "COMPONENTS"):
        raise CheckError(f"{path}: {len(entries)} components read, {declared(text, 'COMPONENTS')} declared")
    for name, master, rest in entries:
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
        entries = re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, kind), re.S | re.M)
        if strict and len(entries) != declared(text, kind):
            raise CheckError(f"{path}: {len(entries)} {kind.lower()} read, {declared(text, kind)} declared")
        for name, rest in entries:
            connections = rest.split(" + ")[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in
                    re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections) if inst not in ("*", "PIN")]
            nets.setdefault(name, []).extend(pins)
            for pin in pins:
                # A signal pin on two nets makes every trace through it ambiguous
                if strict and kind == "NETS" and pin_net.get(pin, ("",))[0] == "NETS":
                    raise CheckError(f"{path}: {pin[0]}/{pin[1]} is on nets {pin_net[pin][1]} and {name}")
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


def check_kinds(points, groups, components, used, kinds=GROUP):
    """Largest distance from a standard cell to a free spare of each kind."""
    places = [(x, y) for name, x, y in points]
    rows = []
    far = set()
    worst = (0.0, None, None)
    for kind in kinds:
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
    return rows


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


# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
class Links:
    """Drivers and loads of the signal nets, by the pin directions of the LEF."""

    def __init__(self, components, nets, pin_net, masters):
        self.components = components
        self.nets = nets
        self.pin_net = pin_net
        self.masters = masters
        self.driver = {}
        for (inst, pin), (kind, net) in pin_net.items():
            if kind != "NETS":
                continue
            if inst not in components:
                raise CheckError(f"net {net} joins {inst}, which is no component")
            master = components[inst]["master"]
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise CheckError(f"net {net} joins {inst}/{pin}, a pin that {master} lacks")
            if direction[0] == "OUTPUT":
                if net in self.driver:
                    raise CheckError(f"net {net} is driven by {self.driver[net][0]} and {inst}")
                self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.components[inst]["master"]

    def net(self, inst, pin):
        entry = self.pin_net.get((inst, pin))
        return entry[1] if entry is not None and entry[0] == "NETS" else None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, ()) if (inst, pin) != self.driver.get(net)]

    def output(self, inst):
        pins = self.masters[self.master(inst)]["pins"]
        outputs = [pin for pin, (direction, use) in pins.items() if direction == "OUTPUT"]
        return self.net(inst, outputs[0]) if len(outputs) == 1 else None

    def back(self, net, inverters=True, stop=None):
        """First driver behind buffers (and inverters) of a net, the cells passed on the way."""
        passed = []
        while net is not None:
            driver = self.driver.get(net)
            if driver is None or (stop and stop(driver[0])):
                return driver, passed
            master = self.master(driver[0])
            if not PASS_CELL.match(master) or (INVERTER.match(master) and not inverters):
                return driver, passed
            if driver[0] in passed:
                raise CheckError(f"buffer loop through {driver[0]}")
            passed.append(driver[0])
            net = self.net(driver[0], "A")
        return None, passed

    def reaches(self, net, target):
        """Whether a net is the target net or driven from it through buffers, and the inversions."""
        inversions = 0
        for _ in range(10000):
            if net is None:
                return False, inversions
            if net == target:
                return True, inversions
            driver = self.driver.get(net)
            if driver is None or not PASS_CELL.match(self.master(driver[0])):
                return False, inversions
            inversions += 1 if INVERTER.match(self.master(driver[0])) else 0
            net = self.net(driver[0], "A")
        raise CheckError(f"buffer loop behind {net}")

    def port_net(self, port):
        """Core-side net of the pad on a top port."""
        for name in (port, port.replace("[", "\\[").replace("]", "\\]")):
            for inst, pin in self.nets.get(name, ()):
                for pad_pin in ("p2c", "c2p"):
                    net = self.net(inst, pad_pin)
                    if net is not None:
                        return net
        raise CheckError(f"no pad with a core net on port {port}")

    def scan_loads(self, net, scan_outs):
        """Scan pins that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                master = self.master(inst)
                if pin == "SCD" or (inst, pin) in scan_outs:
                    found.append(((inst, pin), inversions))
                elif pin == "A" and PASS_CELL.match(master):
                    pending.append((self.output(inst), inversions + (1 if INVERTER.match(master) else 0)))
        return found

    def scan_only(self, net, scan_outs):
        """Whether every load of a net, through buffers, is a scan pin."""
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                if pin == "SCD" or (inst, pin) in scan_outs:
                    continue
                if pin == "A" and PASS_CELL.match(self.master(inst)):
                    pending.append(self.output(inst))
                    continue
                return False
        return True


def listed(names, limit=3):
    return (" (%s)" % ", ".join(names[:limit])) if names else ""


def area_of(masters, component):
    width, height = masters[component["master"]]["size"]
    return width * height


def revb_spares(components, used):
    """Groups and spare gates of revision B, with their content checked."""
    groups = {}
    gates = {}
    gate_ties = {}
    for name in components:
        found = SPARE_NAME.match(name)
        if found:
            groups.setdefault((int(found.group(1)), int(found.group(2))), []).append((found.group(3), name))
            continue
        found = GATE_NAME.match(name)
        if found:
            gates[int(found.group(1))] = name
            continue
        found = GATE_TIE_NAME.match(name)
        if found:
            gate_ties.setdefault(int(found.group(1)), {})[found.group(2)] = name

    # Content of every group
    counts = {kind: 0 for kind in REVB_GROUP}
    wrong, partial, unplaced = [], [], []
    for key, cells in sorted(groups.items()):
        kinds = {}
        for kind, name in cells:
            if kind not in REVB_GROUP or components[name]["master"] != REVB_GROUP[kind][0]:
                wrong.append(name)
                continue
            if components[name]["box"] is None:
                unplaced.append(name)
            kinds[kind] = kinds.get(kind, 0) + 1
            counts[kind] += 1
        if any(kinds.get(kind, 0) != count for kind, (master, count) in REVB_GROUP.items()):
            partial.append("spare_x%04d_y%04d" % key)
    taken = sum(1 for cells in groups.values() if any(name in used for kind, name in cells))
    check("groups", len(groups) > 0 and not partial and not wrong and not unplaced,
          "%d groups, %d not exactly one cell of each kind%s, %d cells of a wrong kind or master%s, "
          "%d unplaced, %d with cells used by a fix"
          % (len(groups), len(partial), listed(partial), len(wrong), listed(wrong), len(unplaced), taken))
    print("                 cells by kind: " + ", ".join("%s %d" % (kind, counts[kind]) for kind in REVB_GROUP))
    return groups, gates, gate_ties


def revb_area(components, masters, groups, spare_gate_cells, spare_set):
    group_area = sum(area_of(masters, components[name]) for cells in groups.values() for kind, name in cells)
    gate_area = sum(area_of(masters, components[name]) for name in spare_gate_cells)
    logic_area = sum(area_of(masters, component) for name, component in components.items()
                     if masters[component["master"]]["class"] == "CORE" and not REVB_PHYSICAL.match(component["master"])
                     and name not in spare_set)
    spare_area = group_area + gate_area
    share = 100.0 * spare_area / logic_area if logic_area else 0.0
    check("area", logic_area > 0 and SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          "spares %.0f um2 (groups %.0f, gates and their ties %.0f), %.2f%% of the logic's %.0f um2 "
          "(bounds %.0f%% to %.0f%%)" % (spare_area, group_area, gate_area, share, logic_area,
                                         SPARE_SHARE[0], SPARE_SHARE[1]))


def revb_reach(components, masters, groups, spare_set, used):
    points = []
    for name, component in components.items():
        if masters[component["master"]]["class"] != "CORE" or name in spare_set or \
                REVB_PHYSICAL.match(component["master"]):
            continue
        if component["box"] is None:
            raise CheckError(f"{name} is not placed")
        points.append((name,) + centre(component["box"]))
    rows = check_kinds(points, groups, components, used, REVB_GROUP)
    if used:
        return
    limit = REVB_KIND_MARGIN * REVB_KIND_BOUND_UM
    over = [row[0] for row in rows if not row[1] <= limit]
    worst = max(rows, key=lambda row: row[1])
    check("reach", len(points) > 0 and not over,
          "%d standard cells; nearest spare of each kind at most %.1f um (%s), limit %.2f um "
          "(%.0f%% of the %.0f um bound)%s" % (len(points), worst[1], worst[0], limit, 100 * REVB_KIND_MARGIN,
                                               REVB_KIND_BOUND_UM, ("; over it: " + ", ".join(over)) if over else ""))

    # A fix takes at most one cell of a kind, from the group nearest the
    # logic, so every cell must also reach a second cell of each kind within
    # the rule for fixed layouts.
    places = [(x, y) for name, x, y in points]
    seconds = []
    for kind in REVB_GROUP:
        sites = [centre(components[name]["box"]) for cells in groups.values() for spare_kind, name in cells
                 if spare_kind == kind and components[name]["box"]]
        first = nearest_sites(places, sites)
        by_site = {}
        for point, (distance, index) in enumerate(first):
            by_site.setdefault(index, []).append(point)
        farthest = (math.inf if len(sites) < 2 else 0.0, None)
        for index, members in by_site.items():
            others = [site for other, site in enumerate(sites) if other != index]
            for point, (distance, other) in zip(members, nearest_sites([places[m] for m in members], others)):
                if distance > farthest[0] or not math.isfinite(distance):
                    farthest = (distance, points[point][0])
        seconds.append((kind,) + farthest)
    print("                 second-nearest spare of each kind: " +
          ", ".join("%s %.1f" % (kind, distance) for kind, distance, name in seconds))
    worst_second = max(seconds, key=lambda row: row[1])
    check("reach one out", len(points) > 0 and all(row[1] <= KIND_REACH_UM for row in seconds),
          "every standard cell within %.0f um of a second spare of each kind; farthest %.1f um from a %s (%s)"
          % (KIND_REACH_UM, worst_second[1], worst_second[0], worst_second[2]))


def revb_group_pins(links, groups, used, scan_outs):
    components, masters = links.components, links.masters
    floating, untied, overloaded, outside, driving, loose, diodes, short = [], [], [], [], [], [], [], []
    for key, cells in sorted(groups.items()):
        names = {name for kind, name in cells}
        inputs = 0
        for kind, name in cells:
            component = components[name]
            if component["status"] != "FIXED":
                loose.append(name)
            if name in used or kind not in REVB_GROUP or component["master"] != REVB_GROUP[kind][0]:
                continue
            pins = masters[component["master"]]["pins"]

            # Diode pin open until a fix takes it
            if kind == "diode":
                net = links.net(name, "A")
                if net is not None and len(links.nets[net]) > 1:
                    diodes.append(f"{name}/A on {net}")
                continue

            for pin, (direction, use) in sorted(pins.items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = links.net(name, pin)
                if direction == "OUTPUT":
                    if component["master"] in TIES:
                        if net is None:
                            floating.append(f"{name}/{pin}")
                            continue
                        if len(links.loads(net)) > TIE_FANOUT:
                            overloaded.append(f"{name}/{pin}")
                        away = [inst for inst, load_pin in links.loads(net) if inst not in names and inst not in used]
                        if away:
                            outside.append(f"{name}/{pin} -> {away[0]}")
                    elif kind == "dff":
                        if net is None or not links.scan_only(net, scan_outs):
                            driving.append(f"{name}/{pin}")
                    elif net is not None and links.loads(net):
                        driving.append(f"{name}/{pin}")
                    continue
                if kind == "dff" and pin in FLOP_OWN_PINS:
                    continue
                inputs += 1
                if net is None:
                    floating.append(f"{name}/{pin}")
                    continue
                driver = links.driver.get(net)
                if driver is None or driver[0] not in names or components[driver[0]]["master"] not in TIES:
                    untied.append(f"{name}/{pin} on {net}")
        if inputs > REVB_LOGIC_INPUTS:
            short.append("spare_x%04d_y%04d has %d" % (key[0], key[1], inputs))
    check("ties", not floating and not untied and not short,
          "%d logic inputs floating or not on a tie cell of the group%s%s"
          % (len(floating) + len(untied), listed(floating + untied),
             ("; more than %d inputs: %s" % (REVB_LOGIC_INPUTS, ", ".join(short[:3]))) if short else ""))
    check("tie fanout", not overloaded and not outside,
          "%d tie cells over %d loads%s, %d with loads outside the group%s"
          % (len(overloaded), TIE_FANOUT, listed(overloaded), len(outside), listed(outside)))
    check("fanout", not driving, "%d spare outputs that drive a net, or a flop's beyond its chain link%s"
          % (len(driving), listed(driving)))
    check("diodes", not diodes, "%d free diodes with their pin on a net%s" % (len(diodes), listed(diodes)))
    return loose


def revb_chains(links, flops):
    """Chains from the scan inputs to the scan outputs through SCD and Q."""
    errors = []
    test_mode = links.port_net("test_mode")
    scan_outs = {}
    for chain in range(CHAIN_COUNT):
        port = f"req_addr[{chain}]"
        driver, passed = links.back(links.port_net(port))
        if driver is None or not MUX.match(links.master(driver[0])):
            errors.append(f"{port} is not driven by a test multiplexer")
            continue
        mux = driver[0]
        selected, inversions = links.reaches(links.net(mux, "S"), test_mode)
        if not selected:
            errors.append(f"{port}: multiplexer {mux} is not selected by test_mode")
            continue
        scan_outs[(mux, "A0" if inversions % 2 else "A1")] = chain

    placed = {}
    lengths = []
    for chain in range(CHAIN_COUNT):
        flops_on = 0
        where = f"in_data[{chain}]"
        net = links.port_net(where)
        while True:
            targets = links.scan_loads(net, scan_outs)
            if len(targets) != 1:
                errors.append(f"chain {chain}: {len(targets)} scan pins follow {where}")
                break
            (inst, pin), inversions = targets[0]
            if (inst, pin) in scan_outs:
                if scan_outs[(inst, pin)] != chain:
                    errors.append(f"chain {chain}: ends on the scan output of chain {scan_outs[(inst, pin)]}")
                break
            if inst in placed:
                errors.append(f"chain {chain}: {inst} is already on chain {placed[inst]}")
                break
            placed[inst] = chain
            flops_on += 1
            where = inst
            net = links.net(inst, "Q")
            if net is None:
                errors.append(f"chain {chain}: {inst} has no Q net")
                break
        lengths.append(flops_on)

    scan_flops = [name for name, component in links.components.items()
                  if "SCD" in links.masters[component["master"]]["pins"]]
    unchained = sorted(name for name in scan_flops if name not in placed)
    spare_off = sorted(name for name in flops if name not in placed)
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain{listed(unchained)}")
    spread = max(lengths) - min(lengths) if lengths else 0
    check("chains", len(lengths) == CHAIN_COUNT and not errors and spread <= 1 and not spare_off,
          "%d chains of %d to %d flops, %d spare flops, %d of them on no chain%s%s"
          % (len(lengths), min(lengths, default=0), max(lengths, default=0), len(flops), len(spare_off),
             listed(spare_off), ("; " + "; ".join(errors[:3])) if errors else ""))
    print("                 flops by chain: " + ", ".join("%d %d" % (chain, length)
                                                           for chain, length in enumerate(lengths)))
    return scan_outs


def revb_flops(links, flops, gates):
    """Scan enable, reset and gated clock of every spare flop."""
    scan_enable = links.port_net("scan_en")
    gate_number = {name: number for number, name in gates.items()}
    disabled, unreset, unclocked = [], [], []
    direct = 0
    behind = {}
    flop_gate = {}
    for name in flops:
        reached, inversions = links.reaches(links.net(name, "SCE"), scan_enable)
        if not reached or inversions % 2:
            disabled.append(name)

        driver, passed = links.back(links.net(name, "RESET_B"), inverters=False,
                                    stop=lambda inst: bool(RESET_LEAF.match(inst)))
        if driver is None or not RESET_LEAF.match(driver[0]):
            unreset.append(name)
        elif not passed:
            direct += 1

        driver, passed = links.back(links.net(name, "CLK"))
        inversions = sum(1 for inst in passed if INVERTER.match(links.master(inst)))
        if driver is None or driver[1] != "GCLK" or driver[0] not in gate_number or inversions % 2:
            unclocked.append(name + (f" from {driver[0]}" if driver else ""))
            continue
        found = SPARE_NAME.match(name)
        behind.setdefault(gate_number[driver[0]], set()).add((int(found.group(1)), int(found.group(2))))
        flop_gate[name] = driver[0]
    check("flop scan enable", flops and not disabled, "%d spare flops, %d with SCE off the scan enable%s"
          % (len(flops), len(disabled), listed(disabled)))
    check("flop reset", flops and not unreset,
          "%d spare flops, %d with RESET_B off the core reset tree%s, %d on a reset_tree_core buffer directly"
          % (len(flops), len(unreset), listed(unreset), direct))
    check("flop clock", flops and not unclocked, "%d spare flops, %d not clocked from a spare gate%s"
          % (len(flops), len(unclocked), listed(unclocked)))
    return behind, flop_gate


def revb_gates(links, gates, gate_ties, behind, flop_gate, used):
    components = links.components
    scan_enable = links.port_net("scan_en")
    core_clock = links.port_net("core_clk")
    tie_problems, disabled, unclocked = [], [], []
    for number, name in sorted(gates.items()):
        if components[name]["master"] != GATE_MASTER:
            tie_problems.append(f"{name} is {components[name]['master']}")
            continue
        ties = gate_ties.get(number, {})
        off, on = ties.get("off"), ties.get("on")
        if off is None or on is None or components[off]["master"] != "sg13g2_tielo" or \
                components[on]["master"] != "sg13g2_tiehi":
            tie_problems.append(f"{name} lacks its tie cells")
            continue

        # Enable from the tie-low cell, or the tie-high cell once a fix uses the gate
        enable = links.net(name, "GATE")
        wanted = (on, "L_HI") if name in used else (off, "L_LO")
        other = (off, "L_LO") if name in used else (on, "L_HI")
        # A fix may move the enable pin to the tie-high cell's own net
        if enable != f"{name}_enable" and not (name in used and enable == f"{on}_net"):
            tie_problems.append(f"{name}/GATE on {enable}")
        elif links.driver.get(enable) != wanted:
            tie_problems.append(f"{name}_enable driven by {(links.driver.get(enable) or ('nothing',))[0]}")
        elif links.net(*other) is not None and links.loads(links.net(*other)):
            tie_problems.append(f"{other[0]} drives {links.loads(links.net(*other))[0][0]}")
        taken = sorted(flop for flop, gate in flop_gate.items() if gate == name and flop in used)
        if taken and name not in used:
            tie_problems.append(f"{name} is off but clocks {taken[0]}, used by a fix")

        reached, inversions = links.reaches(links.net(name, "SCE"), scan_enable)
        if not reached or inversions % 2:
            disabled.append(name)
        reached, inversions = links.reaches(links.net(name, "CLK"), core_clock)
        if not reached or inversions % 2:
            unclocked.append(name)
    orphans = sorted(name for number, ties in gate_ties.items() if number not in gates for name in ties.values())
    if orphans:
        tie_problems.append(f"{len(orphans)} gate tie cells without a gate ({orphans[0]})")
    check("gate ties", gates and not tie_problems,
          "%d spare gates, %d with the enable off its own tie cell%s"
          % (len(gates), len(tie_problems), listed(tie_problems)))
    check("gate test enable", gates and not disabled, "%d spare gates, %d with SCE off the scan enable%s"
          % (len(gates), len(disabled), listed(disabled)))
    check("gate clock", gates and not unclocked, "%d spare gates, %d with CLK off the core_clk tree%s"
          % (len(gates), len(unclocked), listed(unclocked)))
    sizes = [len(behind.get(number, ())) for number in gates]
    few = sorted(name for number, name in gates.items() if len(behind.get(number, ())) < GATE_GROUPS)
    check("gate groups", gates and not few,
          "%d spare gates of %d to %d groups, %d with fewer than %d%s"
          % (len(gates), min(sizes, default=0), max(sizes, default=0), len(few), GATE_GROUPS, listed(few)))


def revb_revision_ties(links):
    components = links.components
    pairs = {}
    for name in components:
        found = REVISION_NAME.search(name)
        if found:
            pairs.setdefault(int(found.group(1)), {})[found.group(2)] = name
    problems, distances, readers_by_bit = [], [], []
    for bit in range(8):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"} or any(components[name]["box"] is None for name in pair.values()):
            problems.append(f"bit {bit} lacks a placed tie cell")
            continue
        cells = set(pair.values())
        readers = set()
        for side, pin in (("high", "L_HI"), ("low", "L_LO")):
            net = links.net(pair[side], pin)
            if net is not None:
                readers.update(inst for inst, load_pin in links.loads(net)
                               if inst not in cells and components[inst]["master"] not in TIES)
        readers = sorted(inst for inst in readers if components[inst]["box"] is not None)
        if not readers:
            problems.append(f"bit {bit} has no placed reader")
            continue

        # Every cell of the pair within reach of the nearest reader
        spans = []
        for reader in readers:
            rx, ry = centre(components[reader]["box"])
            spans.append((max(math.hypot(rx - centre(components[cell]["box"])[0],
                                         ry - centre(components[cell]["box"])[1]) for cell in cells), reader))
        spans.sort()
        distances.append((bit, spans[0][0], spans[0][1]))
        if len(spans) > 1:
            readers_by_bit.append("bit %d: " % bit + ", ".join("%s %.1f um" % (reader, span) for span, reader in spans))
        if spans[0][0] > REVISION_READER_UM:
            problems.append("bit %d %.1f um from %s" % (bit, spans[0][0], spans[0][1]))
    check("revision ties", not problems,
          "%d pairs farther than %.0f um from the cell that reads their bit, or without one%s"
          % (len(problems), REVISION_READER_UM, ("; " + "; ".join(problems[:3])) if problems else ""))
    if distances:
        print("                 pair to reader by bit: " + ", ".join("%d %.1f um" % (bit, span)
                                                                      for bit, span, reader in distances))
    for line in readers_by_bit:
        print("                 readers of " + line)


def segment_hits_box(a, b, box):
    low, high = 0.0, 1.0
    dx, dy = b[0] - a[0], b[1] - a[1]
    for step, room in ((-dx, a[0] - box[0]), (dx, box[2] - a[0]), (-dy, a[1] - box[1]), (dy, box[3] - a[1])):
        if step == 0:
            if room < 0:
                return False
        elif step < 0:
            low = max(low, room / step)
        else:
            high = min(high, room / step)
    return low <= high


def point_segment(point, a, b):
    dx, dy = b[0] - a[0], b[1] - a[1]
    length = dx * dx + dy * dy
    share = 0.0 if length == 0 else max(0.0, min(1.0, ((point[0] - a[0]) * dx + (point[1] - a[1]) * dy) / length))
    return math.hypot(point[0] - a[0] - share * dx, point[1] - a[1] - share * dy)


def box_segment(box, a, b):
    if segment_hits_box(a, b, box):
        return 0.0
    corners = [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
    ends = [math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3])) for x, y in (a, b)]
    return min(ends + [point_segment(corner, a, b) for corner in corners])


def revb_corridor(components, groups, others):
    trunk = sorted((int(TRUNK_NAME.match(name).group(1)), name) for name in components if TRUNK_NAME.match(name))
    if not trunk:
        print("%-16s %s" % ("corridor", "n/a: no trunk buffers in this layout"))
        return
    unplaced = [name for index, name in trunk if components[name]["box"] is None]
    if unplaced:
        raise CheckError(f"trunk buffer {unplaced[0]} is not placed")
    # The clock stage places each trunk buffer by its lower-left corner on a
    # point of the route, so the corners trace the route that the spare
    # placement keeps clear of.
    route = [(components[name]["box"][0], components[name]["box"][1]) for index, name in trunk]
    segments = list(zip(route, route[1:])) or [(route[0], route[0])]
    near = []
    closest = (math.inf, None)
    names = [name for cells in groups.values() for kind, name in cells] + list(others)
    for name in names:
        if True:
            box = components[name]["box"]
            if box is None:
                continue
            gap = min(box_segment(box, a, b) for a, b in segments)
            if gap < closest[0]:
                closest = (gap, name)
            if gap < CORRIDOR_UM:
                near.append(name)
    check("corridor", not near,
          "%d spare cells, spare gates or revision ties within %.0f um of the clock trunk through %d buffers%s; closest %.1f um (%s)"
          % (len(near), CORRIDOR_UM, len(trunk), listed(near), closest[0], closest[1]))


def check_revb(components, nets, pin_net, masters, used, revision):
    links = Links(components, nets, pin_net, masters)
    groups, gates, gate_ties = revb_spares(components, used)
    gate_cells = list(gates.values()) + [name for ties in gate_ties.values() for name in ties.values()]
    spare_set = {name for cells in groups.values() for kind, name in cells} | set(gate_cells)
    flops = sorted(name for cells in groups.values() for kind, name in cells
                   if kind == "dff" and components[name]["master"] == REVB_GROUP["dff"][0])

    revb_area(components, masters, groups, gate_cells, spare_set)
    revb_reach(components, masters, groups, spare_set, used)
    scan_outs = revb_chains(links, flops)
    loose = revb_group_pins(links, groups, used, scan_outs)
    loose += [name for name in gate_cells if components[name]["status"] != "FIXED"]
    check("fixed", not loose, "%d spares, spare gates or gate ties not fixed%s" % (len(loose), listed(loose)))
    behind, flop_gate = revb_flops(links, flops, gates)
    revb_gates(links, gates, gate_ties, behind, flop_gate, used)
    check_revision(components, nets, pin_net, revision)
    revb_revision_ties(links)
    revision_ties = [name for name in components if REVISION_NAME.search(name)]
    revb_corridor(components, groups, gate_cells + revision_ties)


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
    parser.add_argument("--scheme", choices=("base", "revb"), default="base",
                        help="spare scheme of the layout: the base's, or revision B's")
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
        revb = arguments.scheme == "revb"
        components, nets, pin_net = read_def(arguments.layout, masters, strict=revb)
        unknown = sorted(name for name in used if name not in components or not
                         (SPARE_NAME.match(name) or (revb and GATE_NAME.match(name))))
        if unknown:
            raise CheckError(f"used cells that are not spares of the layout: {', '.join(unknown[:3])}")
        if revb:
            check_revb(components, nets, pin_net, masters, used, int(found.group(1), 16))
        else:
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
