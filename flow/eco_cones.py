#!/usr/bin/env python3
# ============================================================================
# eco_cones.py - fan-in cones of the changed registers, as a layout patch
# ============================================================================
"""Write the patch that the ECO layout stage applies to the release layout.

Every change of the release 1.1 RTL is gated by the new input of the frame
sequencer, so an endpoint whose fan-in cone reads that signal in the patched
synthesis and not in the release synthesis is a changed endpoint, and no
other one is. Each such cone is
copied whole from the patched synthesis, back to register, macro, pad and
tie outputs, which the layout holds under the same instance names. The
endpoints' old cones are swept by the layout stage once they drive nothing.
Exits 1 on anything that it cannot parse or find."""

import argparse
import re
import sys

STATEMENT = re.compile(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign"}

SEQUENTIAL = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp|dllr|dlh|dll|dfr|sdf|slgcp|lgcp)")
MACRO = re.compile(r"^RM_IHPSG13_")
PAD = re.compile(r"^sg13g2_IOPad")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}


def fail(message):
    sys.exit(f"eco_cones: {message}")


def read_outputs(liberty_files):
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split("endmodule")[0]
    cells = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = match.group(2).lstrip("\\").strip()
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            pins[pin] = net
        if not pins and "." in match.group(3):
            fail(f"{path}: no connections parsed for {name}")
        cells[name] = (match.group(1), pins)
    if not cells:
        fail(f"{path}: no instances")
    return cells


def is_output(master, pin, outputs):
    if MACRO.match(master):
        return "DOUT" in pin
    if PAD.match(master):
        return pin == "p2c"
    if master not in outputs:
        fail(f"no Liberty cell {master}")
    base = pin.split("[")[0]
    return pin in outputs[master] or base in outputs[master]


def drivers(cells, outputs):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net and not net.startswith("1'b") and is_output(master, pin, outputs):
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
    return driver


def endpoints_reading(cells, outputs, signal, path):
    """Endpoints (instance, pin, net) whose fan-in cone reads the register"""
    driver = drivers(cells, outputs)
    signal_driver = None
    for name, (master, pins) in cells.items():
        if boundary(master) and signal in (name, name.split("$")[0]):
            signal_driver = name
    if signal_driver is None:
        fail(f"no register {signal} in {path}")

    memo = {}

    def reads_signal(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        if net.startswith("1'b") or net not in driver:
            return False
        name, _ = driver[net]
        master, pins = cells[name]
        if boundary(master) or master in TIE:
            result = name == signal_driver
        else:
            result = any(reads_signal(value) for pin, value in pins.items()
                         if not is_output(master, pin, outputs))
        memo[net] = result
        return result

    found = []
    for name, (master, pins) in sorted(cells.items()):
        if not boundary(master):
            continue
        for pin, net in sorted(pins.items()):
            if is_output(master, pin, outputs) or pin in ("CLK", "A_CLK", "B_CLK", "GATE"):
                continue
            if reads_signal(net):
                found.append((name, pin, net))
    return found


def boundary(master):
    return bool(SEQUENTIAL.match(master) or MACRO.match(master) or PAD.match(master))


def odb_name(net):
    return net.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="patched netlist from synthesis")
    parser.add_argument("--layout", required=True, help="netlist written from the release layout")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--signal", required=True, help="register output that gates every change")
    parser.add_argument("--prefix", default="eco_1_")
    parser.add_argument("--patch-tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.liberty)
    old = read_netlist(args.old)
    new = read_netlist(args.new)
    layout = read_netlist(args.layout)
    old_reads = endpoints_reading(old, outputs, args.signal, args.old)
    new_reads = endpoints_reading(new, outputs, args.signal, args.new)
    endpoints = [endpoint for endpoint in new_reads if endpoint[:2] not in {item[:2] for item in old_reads}]
    if not endpoints:
        fail(f"no endpoint reads {args.signal} newly")
    driver = drivers(new, outputs)

    cone_cells = []
    cone_nets = {}
    seen = set()

    def collect(net):
        if net in cone_nets or net.startswith("1'b"):
            return
        if net not in driver:
            fail(f"net {net} of a changed cone has no driver")
        name, pin = driver[net]
        master, pins = new[name]
        if boundary(master):
            cone_nets[net] = ("boundary", name, pin)
            return
        if master in TIE:
            cone_nets[net] = ("const", TIE[master])
            return
        cone_nets[net] = ("new", None)
        if name not in seen:
            seen.add(name)
            for input_pin, value in pins.items():
                if not is_output(master, input_pin, outputs):
                    collect(value)
            cone_cells.append(name)

    for name, pin, net in endpoints:
        collect(net)

    # Boundary pins must exist in the layout under the same names
    for net, record in cone_nets.items():
        if record[0] == "boundary":
            if record[1] not in layout:
                fail(f"boundary {record[1]} is not in the layout")
            if record[2] not in layout[record[1]][1]:
                fail(f"boundary pin {record[1]}/{record[2]} is not in the layout")
    for name, pin, net in endpoints:
        if name not in layout or pin not in layout[name][1]:
            fail(f"endpoint {name}/{pin} is not in the layout")

    # Patch in the layout stage's format
    ids = {}
    for index, net in enumerate(sorted(cone_nets)):
        ids[net] = f"n{index}"
    constant_ids = {}

    def net_id(value):
        if value.startswith("1'b"):
            level = int(value[-1])
            if level not in constant_ids:
                constant_ids[level] = f"c{level}"
            return constant_ids[level]
        return ids[value]

    lines = [f"set eco_prefix {args.prefix}", "set eco_cells {"]
    cell_names = {}
    for index, name in enumerate(cone_cells):
        cell_names[name] = f"{args.prefix}{index}"
        master, pins = new[name]
        connections = " ".join(f"{pin} {net_id(value)}" for pin, value in sorted(pins.items()) if value)
        lines.append(f"  {{name {cell_names[name]} master {master} connections {{{connections}}} moves {{}}}}")
    lines.append("}")

    net_lines = ["set eco_nets {"]
    for net in sorted(cone_nets):
        record = cone_nets[net]
        if record[0] == "boundary":
            net_lines.append(f"  {ids[net]} {{kind boundary inst {tcl_word(record[1])} pin {record[2]}}}")
        elif record[0] == "const":
            net_lines.append(f"  {ids[net]} {{kind const value {record[1]}}}")
        else:
            driver_name = cell_names[driver[net][0]]
            net_lines.append(f"  {ids[net]} {{kind new name {driver_name}_{driver[net][1]}_net}}")
    for level, identifier in sorted(constant_ids.items()):
        net_lines.append(f"  {identifier} {{kind const value {level}}}")
    net_lines.append("}")

    end_lines = ["set eco_endpoints {"]
    for name, pin, net in endpoints:
        layout_net = layout[name][1][pin]
        end_lines.append(f"  {{inst {tcl_word(name)} pin {pin} layout_net {tcl_word(odb_name(layout_net))} net {ids[net]}}}")
    end_lines.append("}")

    with open(args.patch_tcl, "w") as handle:
        handle.write("# Generated by flow/eco_cones.py from the patched synthesis\n")
        handle.write("\n".join(net_lines + lines + end_lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"Changed endpoints: {len(endpoints)} (cones reading {args.signal})\n")
        for name, pin, net in endpoints:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"Cells copied from the patched synthesis: {len(cone_cells)}\n")
        boundaries = sorted({record[1] for record in cone_nets.values() if record[0] == "boundary"})
        handle.write(f"Boundary outputs read: {len(boundaries)}\n")
        for name in boundaries:
            handle.write(f"  {name}\n")
    print(f"eco_cones: {len(endpoints)} endpoints, {len(cone_cells)} cells, {len(cone_nets)} nets")


if __name__ == "__main__":
    main()
