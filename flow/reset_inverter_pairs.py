#!/usr/bin/env python3
# ============================================================================
# reset_inverter_pairs.py - inverter pairs taken off the reset synchronizers
# ============================================================================
"""Synthesis may drive a domain reset through two inverters in series from
its synchronizer's bypass multiplexer. The reset tree takes out buffers but
not inverter pairs, so the loads behind a pair would stay off the planned
tree. Each pair's loads are moved to the multiplexer's output and the second
inverter is removed, the first too when nothing else reads it. The netlist is
rewritten in place, the original kept beside it with the suffix .raw."""

import argparse
import re
import shutil
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\S+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "Z"}


def parse(text):
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(2), match.group(3), match.group(4)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        if not pins:
            continue
        instances.append({"master": master, "name": name, "pins": pins, "span": match.span()})
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = parse(text)
    if not instances:
        sys.exit(f"reset_inverter_pairs: no instance read from {args.netlist}")
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))

    driver = {}
    loads = {}
    for inst in instances:
        for pin, net in inst["pins"].items():
            if pin in OUTPUTS:
                driver[net] = inst
            else:
                loads.setdefault(net, []).append((inst, pin))

    muxes = [inst for inst in instances
             if re.search(r"u_\w+_rst_sync\.u_bypass\s*$", inst["name"]) and "X" in inst["pins"]]
    if not muxes:
        sys.exit("reset_inverter_pairs: no reset synchronizer multiplexer found")

    removed = []
    renames = {}
    for mux in muxes:
        root = mux["pins"]["X"]
        for first, pin in list(loads.get(root, [])):
            if not first["master"].startswith("sg13g2_inv_") or pin != "A":
                continue
            middle = first["pins"].get("Y")
            for second, second_pin in list(loads.get(middle, [])):
                if not second["master"].startswith("sg13g2_inv_") or second_pin != "A":
                    continue
                tail = second["pins"].get("Y")
                if tail is None or tail in ports:
                    continue
                renames[tail] = root
                removed.append(second)
                moved = len(loads.get(tail, []))
                print(f"reset_inverter_pairs: {mux['name'].strip()}: {moved} loads of "
                      f"{second['name']} moved to {root}")
            remaining = [load for load in loads.get(middle, []) if load[0] not in removed]
            if not remaining and middle not in ports:
                removed.append(first)

    if not removed:
        print("reset_inverter_pairs: no inverter pair on a reset synchronizer")
        return

    shutil.copyfile(args.netlist, args.netlist + ".raw")
    pieces = []
    last = 0
    for inst in sorted(removed, key=lambda item: item["span"][0]):
        start, end = inst["span"]
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    def rename(match):
        net = match.group(2)
        return f".{match.group(1)}({renames.get(net, net)})" if net in renames else match.group(0)

    text = PIN.sub(rename, text)
    for net in renames:
        text = re.sub(rf"^\s*wire\s+{re.escape(net)}\s*;\s*\n", "", text, flags=re.M)
    open(args.netlist, "w").write(text)
    print(f"reset_inverter_pairs: {len(removed)} inverters removed from {args.netlist}")


if __name__ == "__main__":
    main()
