#!/usr/bin/env python3
# ============================================================================
# fill_timing.py - fill capacitance in SPEF and the slack table
# ============================================================================
import argparse
import math
import os
import re
import sys

REFERENCE = re.compile(r"\*(\d+)")


class FillTimingError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    if not os.path.isfile(path):
        raise FillTimingError(f"{path}: missing")
    with open(path) as stream:
        text = stream.read()
    name_map_at = text.find("\n*NAME_MAP")
    first_net_at = text.find("\n*D_NET ")
    if name_map_at < 0 or first_net_at < 0:
        raise FillTimingError(f"{path}: no name map or no nets")
    header = text[:name_map_at + 1]
    ports_at = text.find("\n*PORTS", name_map_at, first_net_at)
    map_end = ports_at if ports_at >= 0 else first_net_at
    ports = text[ports_at + 1:first_net_at + 1] if ports_at >= 0 else ""

    names = {}
    indices = {}
    for line in text[name_map_at + 1:map_end].splitlines()[1:]:
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0].startswith("*"):
            index = fields[0][1:]
            names[index] = fields[1].strip()
            indices.setdefault(unescape(fields[1].strip()), []).append(index)

    nets = {}
    position = first_net_at + 1
    while True:
        end = text.find("*END", position)
        if end < 0:
            break
        end = text.find("\n", end) + 1 or len(text)
        block = text[position:end]
        reference = block.split(None, 2)[1]
        nets[reference.lstrip("*")] = block
        position = text.find("*D_NET ", end)
        if position < 0:
            break
    return header, ports, names, indices, nets


def node_weights(lines, cap_at, res_at):
    weights = {}
    for line in lines[cap_at + 1:res_at]:
        fields = line.split()
        weights[fields[1]] = weights.get(fields[1], 0.0) + float(fields[-1])
    return weights


def branch_nodes(lines, res_at, sink_nodes):
    """Nodes on the resistor path from the net's driver to the first of
    sink_nodes present, or None when the net has no such sink."""
    driver = None
    for line in lines[lines.index("*CONN") + 1:]:
        fields = line.split()
        if not fields or fields[0] not in ("*I", "*P"):
            break
        if fields[2] == ("O" if fields[0] == "*I" else "I"):
            driver = fields[1]
    edges = {}
    for line in lines[res_at + 1:]:
        fields = line.split()
        if len(fields) != 4:
            break
        edges.setdefault(fields[1], []).append(fields[2])
        edges.setdefault(fields[2], []).append(fields[1])
    sink = next((node for node in sink_nodes if node in edges), None)
    if driver is None or sink is None or driver not in edges:
        return None
    previous = {driver: None}
    queue = [driver]
    for node in queue:
        for neighbour in edges[node]:
            if neighbour not in previous:
                previous[neighbour] = node
                queue.append(neighbour)
    if sink not in previous:
        return None
    path = []
    node = sink
    while node is not None:
        path.append(node)
        node = previous[node]
    return set(path)


def add_capacitance(block, net_index, extra_pf, sink_nodes):
    """Spreads extra_pf over the net's nodes in proportion to their present
    capacitance, ground and coupling alike. With sink nodes, only the nodes
    from the driver to the sink take their share. Returns the new block, the
    capacitance added and whether the sink was found."""
    lines = [line.strip() for line in block.splitlines()]
    try:
        cap_at = lines.index("*CAP")
        res_at = next(i for i, line in enumerate(lines) if line in ("*RES", "*END"))
    except (ValueError, StopIteration):
        raise FillTimingError(f"net *{net_index}: no *CAP section")
    weights = node_weights(lines, cap_at, res_at)
    total = sum(weights.values())
    if total <= 0.0:
        raise FillTimingError(f"net *{net_index}: no capacitance to spread over")

    found = True
    if sink_nodes:
        branch = branch_nodes(lines, res_at, sink_nodes)
        if branch is None:
            found = False
        else:
            extra_pf *= sum(weights.get(node, 0.0) for node in branch) / total
            weights = {node: weight for node, weight in weights.items() if node in branch}
            total = sum(weights.values()) or 1.0

    added = []
    for number, (node, weight) in enumerate(sorted(weights.items()), start=res_at - cap_at):
        added.append(f"{number} {node} {extra_pf * weight / total:.6g}")
    header = lines[0].split()
    header[2] = f"{float(header[2]) + extra_pf:.6g}"
    lines[0] = " ".join(header)
    return "\n".join(lines[:res_at] + added + lines[res_at:]) + "\n", extra_pf, found


def write_partial(path, header, ports, names, blocks):
    used = set()
    for block in blocks:
        used.update(REFERENCE.findall(block))
    with open(path, "w") as stream:
        stream.write(header)
        stream.write("*NAME_MAP\n")
        for index in sorted(used, key=int):
            if index in names:
                stream.write(f"*{index} {names[index]}\n")
        stream.write("\n")
        stream.write(ports)
        stream.write("\n")
        for block in blocks:
            stream.write(block)
            stream.write("\n")


# ----------------------------------------------------------------------------
# Partial SPEF files
# ----------------------------------------------------------------------------
def write_spef_cases(args):
    header, ports, names, indices, nets = read_spef(args.spef)
    cases = {}
    with open(args.requests) as stream:
        for line in stream:
            fields = line.split()
            if fields:
                sink = fields[3] if len(fields) > 3 and fields[3] != "-" else None
                cases.setdefault(fields[0], []).append((fields[1], float(fields[2]), sink))

    os.makedirs(args.out, exist_ok=True)
    touched = {}
    whole = 0
    for case, requests in cases.items():
        blocks = []
        lumped = []
        total = 0.0
        for net, extra, sink in requests:
            index = next((index for index in indices.get(net, []) if index in nets), None)
            if index is None:
                lumped.append(f"{net} {extra:.6g}\n")
                total += extra
                continue
            sink_nodes = []
            if sink:
                instance, _, pin = sink.rpartition("/")
                sink_nodes = [f"*{candidate}:{pin}" for candidate in indices.get(instance, [])]
            block, added, found = add_capacitance(nets[index], index, extra, sink_nodes)
            if sink and not found:
                whole += 1
            blocks.append(block)
            total += added
            touched[index] = nets[index]
        write_partial(os.path.join(args.out, f"{case}.spef"), header, ports, names, blocks)
        with open(os.path.join(args.out, f"{case}.lumped"), "w") as stream:
            stream.write("".join(lumped))
        with open(os.path.join(args.out, f"{case}.added"), "w") as stream:
            stream.write(f"{total:.6g}\n")
    write_partial(os.path.join(args.out, "restore.spef"), header, ports, names, list(touched.values()))
    print(f"fill_timing: {len(cases)} loaded copies, {len(touched)} nets from {args.spef}, "
          f"{whole} shared clock nets loaded whole for want of their branch")


# ----------------------------------------------------------------------------
# Drawn fill of every net in one SPEF copy
# ----------------------------------------------------------------------------
TABLE_COLUMNS = "net\tfill_fF"


def parse_number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_net_table(path):
    if not os.path.isfile(path):
        raise FillTimingError(f"{path}: missing")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != TABLE_COLUMNS:
        raise FillTimingError(f"{path}: no column line {TABLE_COLUMNS!r}")
    table = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] in table:
            raise FillTimingError(f"{path}: malformed line {line!r}")
        value = parse_number(fields[1])
        if value is None or value < 0.0:
            raise FillTimingError(f"{path}: malformed line {line!r}")
        table[fields[0]] = value
    if not table:
        raise FillTimingError(f"{path}: no net")
    return table


def write_filled_spef(args):
    table = read_net_table(args.table)
    _, _, _, indices, nets = read_spef(args.spef)
    with open(args.spef) as stream:
        text = stream.read()
    prefix = text[:text.find("\n*D_NET ") + 1]

    filled = {}
    lumped = []
    for net, value in table.items():
        if value <= 0.0:
            continue
        index = next((index for index in indices.get(net, []) if index in nets), None)
        if index is None:
            lumped.append(f"{net}\t{value:.4f}\n")
        else:
            filled[index] = add_capacitance(nets[index], index, 1e-3 * value, [])[0]
    # A net without parasitics is one without wires. Many of them mean the
    # names of the table and the SPEF do not match.
    if len(lumped) > 0.01 * len(table):
        raise FillTimingError(f"{len(lumped)} of {len(table)} nets of {args.table} are not in {args.spef}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "filled.spef"), "w") as stream:
        stream.write(prefix)
        for index, block in nets.items():
            stream.write(filled.get(index, block))
            stream.write("\n")
    with open(os.path.join(args.out, "lumped.txt"), "w") as stream:
        stream.write(TABLE_COLUMNS + "\n" + "".join(lumped))
    print(f"fill_timing: {len(filled)} nets filled in a copy of {args.spef}, {len(lumped)} without "
          f"parasitics, {1e-3 * sum(table.values()):.1f} pF in all")


# ----------------------------------------------------------------------------
# Fill beside and over the routed wires, read from the filled GDS
# ----------------------------------------------------------------------------
FILL_DATATYPE = 22

# GDS layer of each routing layer's fill, and the fill layers below and above
FILL_LAYERS = {
    "Metal1":    ((8,),   (5, 1), (10,)),
    "Metal2":    ((10,),  (8,),   (30,)),
    "Metal3":    ((30,),  (10,),  (50,)),
    "Metal4":    ((50,),  (30,),  (67,)),
    "Metal5":    ((67,),  (50,),  (126,)),
    "TopMetal1": ((126,), (67,),  (134,)),
    "TopMetal2": ((134,), (126,), ()),
}
CLEARANCE = {"TopMetal1": 3.05, "TopMetal2": 3.05}
PLATE_MARGIN = 0.5

# Fill beside a wire is looked for in bands outward from its clearance. A
# farther band counts only where the nearer ones are empty, with the weight
# of its coupling against fill at the clearance in the field solution.
SIDE_BANDS = ((0.0, 0.5, 1.0), (0.5, 1.5, 0.5), (1.5, 2.5, 0.27))


def measure_coverage(args):
    import klayout.db as kdb

    if not os.path.isfile(args.gds):
        raise FillTimingError(f"{args.gds}: missing")
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    drawn = {}
    for numbers in FILL_LAYERS.values():
        for number in (number for group in numbers for number in group):
            drawn[number] = layout.find_layer(number, 0)
    if layout.find_layer(10, FILL_DATATYPE) is None:
        raise FillTimingError(f"{args.gds}: no Metal2 fill on datatype {FILL_DATATYPE}")

    # The fill is flattened into one cell, so that each query searches a
    # single box tree instead of the whole hierarchy.
    flat = kdb.Layout()
    flat.dbu = dbu
    flat_cell = flat.create_cell("fill")
    fill = {}
    for number in drawn:
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is not None:
            fill[number] = flat_cell.shapes(flat.layer(number, FILL_DATATYPE))
            fill[number].insert(top.begin_shapes_rec(index))

    # Fill pieces of one layer never overlap, so their clipped areas add up.
    # Fill of two layers (Activ and GatPoly under Metal1) is merged first.
    def covered(numbers, box):
        area = box.area()
        if not area:
            return 0.0
        pieces = [(number, shape) for number in numbers if number in fill
                  for shape in fill[number].each_overlapping(box)]
        if len({number for number, _ in pieces}) > 1:
            region = kdb.Region([shape.polygon for _, shape in pieces])
            return (region & kdb.Region(box)).merged().area() / area
        total = 0
        for _, shape in pieces:
            if shape.is_box():
                total += (shape.box & box).area()
            else:
                total += (kdb.Region(shape.polygon) & kdb.Region(box)).area()
        return total / area

    def on_drawn(numbers, box):
        region = kdb.Region()
        for number in numbers:
            if drawn.get(number) is not None:
                region += kdb.Region(top.begin_shapes_rec_overlapping(drawn[number], box))
        return (region & kdb.Region(box)).merged().area() / box.area() if box.area() else 0.0

    with open(args.segments) as stream:
        segments = [fields for fields in (line.split() for line in stream) if fields]
    # The wires must lie on their own drawn metal, or the two views are not
    # of one layout. Beyond 20,000 segments only an even sample is checked,
    # because each check searches the cells' own metal too.
    sample = max(1, -(-len(segments) // 20000))
    totals = {}
    on_metal = 0.0
    measured = 0.0
    for position, fields in enumerate(segments):
        net, layer = fields[0], fields[1]
        if layer not in FILL_LAYERS:
            continue
        x0, y0, x1, y1 = (int(round(float(value) / dbu)) for value in fields[2:6])
        own, below, above = FILL_LAYERS[layer]
        clearance = CLEARANCE.get(layer, 0.45)
        margin = int(round(PLATE_MARGIN / dbu))
        horizontal = x1 - x0 >= y1 - y0
        length, width = ((x1 - x0) * dbu, (y1 - y0) * dbu) if horizontal else ((y1 - y0) * dbu, (x1 - x0) * dbu)
        lateral = 0.0
        for side in (1, -1):
            empty = 1.0
            for near, far, weight in SIDE_BANDS:
                near, far = (int(round((clearance + distance) / dbu)) for distance in (near, far))
                if horizontal:
                    band = kdb.Box(x0, y1 + near, x1, y1 + far) if side > 0 else kdb.Box(x0, y0 - far, x1, y0 - near)
                else:
                    band = kdb.Box(x1 + near, y0, x1 + far, y1) if side > 0 else kdb.Box(x0 - far, y0, x0 - near, y1)
                share = covered(own, band)
                lateral += 0.5 * empty * share * weight
                empty *= 1.0 - share
        if position % sample == 0:
            on_metal += length * on_drawn(own, kdb.Box(x0, y0, x1, y1))
            measured += length
        footprint = kdb.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
        plates = [covered(numbers, footprint) for numbers in (below, above) if numbers]
        plate = sum(plates) / 2.0
        entry = totals.setdefault((net, layer), [0.0] * 5)
        for index, value in enumerate((length, length * lateral, length * plate,
                                       length * lateral * plate, length * width * plate)):
            entry[index] += value

    if measured and on_metal < 0.95 * measured:
        raise FillTimingError(f"{args.gds}: only {100.0 * on_metal / measured:.1f}% of the wires lie on "
                              "their drawn metal, so the GDS is not the layout timed")
    with open(args.out, "w") as stream:
        for (net, layer), values in sorted(totals.items()):
            stream.write(f"{net} {layer} " + " ".join(f"{value:.4f}" for value in values) + "\n")
    print(f"fill_timing: fill beside {len(totals)} net layers from {args.gds}")


# ----------------------------------------------------------------------------
# Slack table
# ----------------------------------------------------------------------------
FIGURES = (("bound", "bound"), ("field", "field solution"), ("drawn", "drawn fill"))
FIELDS = ("mode", "corner", "check", "endpoint", "startpoint", "slack", "bound_ff", "slack_bound",
          "field_ff", "slack_field", "drawn_ff", "slack_drawn", "nets", "lumped", "lengths")
NUMBERS = ("slack", "bound_ff", "slack_bound", "field_ff", "slack_field", "drawn_ff", "slack_drawn")


def read_rows(directory, mode, corner):
    path = os.path.join(directory, f"{mode}_{corner}", "rows.txt")
    if not os.path.isfile(path):
        raise FillTimingError(f"{path}: missing, so mode {mode} at the {corner} corner was not timed")
    rows = []
    with open(path) as stream:
        for line in stream:
            values = line.rstrip("\n").split("\t")
            if len(values) != len(FIELDS):
                raise FillTimingError(f"{path}: malformed line {line.strip()!r}")
            row = dict(zip(FIELDS, values))
            for key in NUMBERS:
                row[key] = float(row[key])
            rows.append(row)
    for check in ("setup", "hold"):
        if not any(row["check"] == check for row in rows):
            raise FillTimingError(f"{path}: no {check} path")
    return rows


def write_report(args):
    table = []
    details = []
    for mode in args.modes:
        for corner in args.corners:
            rows = read_rows(args.dir, mode, corner)
            for check in ("setup", "hold"):
                paths = [row for row in rows if row["check"] == check]
                table.append(paths)
                details.extend(paths)

    width = max(len(paths[0]["endpoint"]) for paths in table)
    lines = ["Slack of the worst path of each check with the metal fill's capacitance", "",
             f"{'':<{24 + width}}{'without':>8}" + "".join(f"  {name:>17}" for _, name in FIGURES),
             f"{'mode':<8} {'corner':<6} {'check':<5}  {'endpoint':<{width}}  {'slack_ns':>8}"
             + "  extra_fF slack_ns" * len(FIGURES)]
    for paths in table:
        worst = paths[0]
        lines.append(f"{worst['mode']:<8} {worst['corner']:<6} {worst['check']:<5}  "
                     f"{worst['endpoint']:<{width}}  {worst['slack']:>8.3f}"
                     + "".join(f"  {worst[key + '_ff']:>8.1f} {worst['slack_' + key]:>8.3f}" for key, _ in FIGURES))

    lines += ["", "Lowest slack with the fill among the worst paths of each check", ""]
    below_zero = []
    for paths in table:
        worst = paths[0]
        for key, name in FIGURES:
            lowest = min(paths, key=lambda row: row["slack_" + key])
            lines.append(f"{worst['mode']:<8} {worst['corner']:<6} {worst['check']:<5}  {name:<14} "
                         f"{len(paths):>3} paths  lowest {lowest['slack_' + key]:7.3f} ns at {lowest['endpoint']} "
                         f"(without fill {lowest['slack']:.3f} ns)")
            if lowest["slack_" + key] < 0.0:
                below_zero.append((name, lowest, "slack_" + key))
    lines.append("")
    for name, row, key in below_zero:
        lines.append(f"BELOW ZERO with the {name}: {row['mode']} {row['corner']} {row['check']} at "
                     f"{row['endpoint']}, {row[key]:.3f} ns")
    if not below_zero:
        lines.append("Every path stays at or above zero slack with all three figures.")

    lines += ["", "Paths", ""]
    lines.append("\t".join(FIELDS))
    for row in details:
        lines.append("\t".join(f"{row[key]:.4f}" if key in NUMBERS else row[key] for key in FIELDS))
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("Paths") - 1]))


# ----------------------------------------------------------------------------
# Slack of every endpoint
# ----------------------------------------------------------------------------
CHECKS = ("setup", "hold")
ENDPOINT_COLUMNS = ("check", "endpoint", "slack_ns", "fill_slack_ns")
MOVER_COLUMNS = ("check", "rank", "endpoint", "startpoint", "slack_ns", "fill_slack_ns", "data_fill_fF",
                 "clock_fill_fF")


def read_design_table(directory, mode, corner, name, columns):
    path = os.path.join(directory, "design", f"{mode}_{corner}", name)
    if not os.path.isfile(path):
        raise FillTimingError(f"{path}: missing, so mode {mode} at the {corner} corner was not timed")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if len(lines) < 3 or lines[0] != f"# mode {mode} corner {corner}" or lines[1] != "\t".join(columns):
        raise FillTimingError(f"{path}: not a table of mode {mode} at the {corner} corner")
    if lines[-1] != f"# end {len(lines) - 3}":
        raise FillTimingError(f"{path}: cut short, no closing line for {len(lines) - 3} rows")
    rows = []
    for line in lines[2:-1]:
        values = line.split("\t")
        if len(values) != len(columns) or values[0] not in CHECKS:
            raise FillTimingError(f"{path}: malformed line {line!r}")
        row = dict(zip(columns, values))
        for key in columns:
            if key.endswith(("_ns", "_fF")):
                row[key] = parse_number(row[key])
                if row[key] is None:
                    raise FillTimingError(f"{path}: malformed line {line!r}")
        rows.append(row)
    return path, rows


def check_movers(path, check, ends, movers, count):
    """The movers must be the endpoints with the largest loss, as timed."""
    expected = min(count, len(ends))
    if [mover["rank"] for mover in movers] != [str(rank) for rank in range(1, expected + 1)]:
        raise FillTimingError(f"{path}: {len(movers)} {check} endpoints moved most, not {expected}")
    losses = sorted((round(row["slack_ns"] - row["fill_slack_ns"], 4) for row in ends.values()), reverse=True)
    for mover in movers:
        row = ends.get(mover["endpoint"])
        if row is None or (row["slack_ns"], row["fill_slack_ns"]) != (mover["slack_ns"], mover["fill_slack_ns"]):
            raise FillTimingError(f"{path}: {check} endpoint {mover['endpoint']} differs from the endpoint table")
    moved = sorted((round(mover["slack_ns"] - mover["fill_slack_ns"], 4) for mover in movers), reverse=True)
    if moved != losses[:expected]:
        raise FillTimingError(f"{path}: the {check} endpoints listed are not those moved most")


def write_design_report(args):
    table = read_net_table(args.table)
    summary = []
    movers = []
    for mode in args.modes:
        for corner in args.corners:
            end_path, end_rows = read_design_table(args.dir, mode, corner, "endpoints.txt", ENDPOINT_COLUMNS)
            mover_path, mover_rows = read_design_table(args.dir, mode, corner, "movers.txt", MOVER_COLUMNS)
            changed = 0
            for check in CHECKS:
                ends = {}
                for row in end_rows:
                    if row["check"] == check:
                        if row["endpoint"] in ends:
                            raise FillTimingError(f"{end_path}: {check} endpoint {row['endpoint']} twice")
                        ends[row["endpoint"]] = row
                if not ends:
                    raise FillTimingError(f"{end_path}: no {check} endpoint")
                check_movers(mover_path, check, ends, [row for row in mover_rows if row["check"] == check],
                             args.movers)
                order = sorted(ends.values(), key=lambda row: row["slack_ns"])
                rank = {row["endpoint"]: position for position, row in enumerate(order, start=1)}
                worst = min(ends.values(), key=lambda row: row["fill_slack_ns"])
                changed += sum(row["slack_ns"] != row["fill_slack_ns"] for row in ends.values())
                summary.append((mode, corner, check, len(ends), order[0]["slack_ns"], worst, rank[worst["endpoint"]],
                                sum(row["slack_ns"] < 0.0 for row in ends.values()),
                                sum(row["fill_slack_ns"] < 0.0 for row in ends.values())))
                movers += [(mode, corner, row, rank[row["endpoint"]]) for row in mover_rows if row["check"] == check]
            # A fill that moves no endpoint was never read by the timer.
            if not changed and sum(table.values()) > 0.0:
                raise FillTimingError(f"{end_path}: the fill moved no endpoint")

    largest = sorted(table.items(), key=lambda item: -item[1])[:5]
    lines = ["Slack of every endpoint with the drawn metal fill's capacitance", "",
             f"The drawn fill adds {1e-3 * sum(table.values()):.1f} pF to {len(table)} nets "
             f"({args.table}). Largest:", ""]
    lines += [f"  {value:9.1f} fF  {net}" for net, value in largest]
    lines += ["", "Worst slack of each check (ns); rank is the worst endpoint's place by slack without fill", "",
              f"{'mode':<8} {'corner':<6} {'check':<5} {'endpoints':>9} {'slack_ns':>9} {'fill_ns':>9} "
              f"{'below_0':>7} {'fill_below_0':>12} {'rank':>6}  endpoint with fill"]
    below_zero = []
    for mode, corner, check, count, without, worst, place, below, fill_below in summary:
        lines.append(f"{mode:<8} {corner:<6} {check:<5} {count:>9} {without:>9.3f} {worst['fill_slack_ns']:>9.3f} "
                     f"{below:>7} {fill_below:>12} {place:>6}  {worst['endpoint']}")
        if fill_below:
            below_zero.append(f"BELOW ZERO with the drawn fill: {mode} {corner} {check}, {fill_below} endpoints, "
                              f"worst {worst['fill_slack_ns']:.3f} ns at {worst['endpoint']}")
    lines.append("")
    lines += below_zero or ["Every endpoint stays at or above zero slack with the drawn fill."]

    lines += ["", f"Endpoints moved most by the fill ({args.movers} of each check), with the fill on the data",
              "nets and on the clock nets of one clock path only of the worst path with fill", "",
              f"{'mode':<8} {'corner':<6} {'check':<5} {'#':>2} {'slack_ns':>9} {'fill_ns':>9} {'loss_ns':>8} "
              f"{'data_fF':>8} {'clock_fF':>8} {'rank':>6}  endpoint (startpoint)"]
    for mode, corner, row, place in movers:
        lines.append(f"{mode:<8} {corner:<6} {row['check']:<5} {row['rank']:>2} {row['slack_ns']:>9.3f} "
                     f"{row['fill_slack_ns']:>9.3f} {row['slack_ns'] - row['fill_slack_ns']:>8.3f} "
                     f"{row['data_fill_fF']:>8.1f} {row['clock_fill_fF']:>8.1f} {place:>6}  "
                     f"{row['endpoint']} ({row['startpoint']})")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="fill capacitance in SPEF and the slack table")
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef", help="partial SPEF files with each path's nets loaded")
    spef.add_argument("--spef", required=True)
    spef.add_argument("--requests", required=True, help="lines of: case net extra_pF")
    spef.add_argument("--out", required=True)
    coverage = commands.add_parser("coverage", help="fill beside and over the wires of some nets")
    coverage.add_argument("--gds", required=True)
    coverage.add_argument("--segments", required=True, help="lines of: net layer x0 y0 x1 y1 (um)")
    coverage.add_argument("--out", required=True)
    report = commands.add_parser("report", help="slack table of every mode and corner")
    report.add_argument("--dir", required=True)
    report.add_argument("--modes", nargs="+", required=True)
    report.add_argument("--corners", nargs="+", required=True)
    report.add_argument("--report", required=True)
    fill = commands.add_parser("fill", help="SPEF copy with the drawn fill of every net")
    fill.add_argument("--spef", required=True)
    fill.add_argument("--table", required=True, help="lines of: net fill_fF")
    fill.add_argument("--out", required=True)
    design = commands.add_parser("design-report", help="slack of every endpoint with the drawn fill")
    design.add_argument("--dir", required=True)
    design.add_argument("--table", required=True)
    design.add_argument("--modes", nargs="+", required=True)
    design.add_argument("--corners", nargs="+", required=True)
    design.add_argument("--movers", type=int, default=10)
    design.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        if args.command == "spef":
            write_spef_cases(args)
        elif args.command == "coverage":
            measure_coverage(args)
        elif args.command == "fill":
            write_filled_spef(args)
        elif args.command == "design-report":
            write_design_report(args)
        else:
            write_report(args)
    except (OSError, FillTimingError, ValueError, IndexError) as error:
        print(f"fill_timing: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
