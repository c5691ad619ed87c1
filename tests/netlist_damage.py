#!/usr/bin/env python3
# ============================================================================
# netlist_damage.py - damaged netlist copies for the checks' own tests
# ============================================================================
import argparse
import os
import re
import sys

import scan_chains

FLOATING = "damage_floating_net"


def instance_span(text, name):
    token = ("\\" + name + " ") if re.search(r"[^\w$]", name) else (name + " ")
    start = text.find(" " + token)
    while start >= 0 and text[start + 1 + len(token):].lstrip()[:1] != "(":
        start = text.find(" " + token, start + 1)
    if start < 0:
        raise scan_chains.NetlistError(f"instance {name} not found")
    end = text.index(");", start)
    return start, end + 2


def pin_text(text, span, pin):
    found = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, span[0], span[1])
    if not found:
        raise scan_chains.NetlistError(f"pin {pin} not found in the instance at {span[0]}")
    return found


def replace_pin(text, name, pin, net):
    span = instance_span(text, name)
    found = pin_text(text, span, pin)
    return text[:found.start(1)] + net + text[found.end(1):], found.group(1)


def declare_floating(text):
    first_wire = re.search(r"(?m)^\s*wire\s", text)
    return text[:first_wire.start()] + f"\n wire {FLOATING};" + text[first_wire.start():]


def chains_of(path):
    netlist = scan_chains.Netlist(path, scan_chains.kit_models())
    count = 8
    chains, errors, spares = scan_chains.trace(netlist, [f"in_data[{chain}]" for chain in range(count)],
                                               [f"req_addr[{chain}]" for chain in range(count)], "scan_en",
                                               "test_mode", os.environ.get("SCAN_SPARES") or None)
    if errors:
        raise scan_chains.NetlistError("the intact netlist does not trace: " + errors[0])
    return netlist, [chain["flops"] for chain in chains]


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--swap-scan", nargs=3, type=int, metavar=("CHAIN_A", "CHAIN_B", "POSITION"),
                        help="swap the scan inputs of the flops at POSITION on two chains")
    action.add_argument("--break-scan", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="leave the scan input of one flop on an undriven net")
    action.add_argument("--float-reset", metavar="PORT",
                        help="leave the reset of the register behind an output port on an undriven net")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    try:
        if arguments.swap_scan:
            chain_a, chain_b, position = arguments.swap_scan
            _netlist, chains = chains_of(arguments.netlist)
            flop_a = chains[chain_a][position]
            flop_b = chains[chain_b][position]
            text, net_a = replace_pin(text, flop_a, "SCD", "DAMAGE_SWAP")
            text, net_b = replace_pin(text, flop_b, "SCD", net_a)
            text, _ = replace_pin(text, flop_a, "SCD", net_b)
            print(f"damage: SCD of {flop_a} and {flop_b} swapped")
        elif arguments.break_scan:
            chain, position = arguments.break_scan
            _netlist, chains = chains_of(arguments.netlist)
            flop = chains[chain][position]
            text, old = replace_pin(text, flop, "SCD", FLOATING)
            text = declare_floating(text)
            print(f"damage: SCD of {flop} moved from {old.strip()} to an undriven net")
        else:
            netlist = scan_chains.Netlist(arguments.netlist, scan_chains.kit_models())
            net, _ = netlist.source(netlist.port_net(arguments.float_reset))
            flop, _pin = netlist.driver.get(net, (None, None))
            if flop is None or "RESET_B" not in netlist.pins[flop]:
                raise scan_chains.NetlistError(f"{arguments.float_reset} is not driven by a register with a reset")
            text, old = replace_pin(text, flop, "RESET_B", FLOATING)
            text = declare_floating(text)
            print(f"damage: RESET_B of {flop} moved from {old.strip()} to an undriven net")
    except scan_chains.NetlistError as error:
        print(f"damage: FAIL: {error}")
        return 1
    with open(arguments.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
