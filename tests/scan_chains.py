#!/usr/bin/env python3
# ============================================================================
# scan_chains.py - scan chains traced through a flat netlist
# ============================================================================
import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

# Cells that pass a scan bit on unchanged or inverted
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate\w+)_\d+$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
MUXES = re.compile(r"^sg13g2_mux2_\d+$")


class NetlistError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Pin directions from the kit's cell models
# ----------------------------------------------------------------------------
def model_outputs(paths):
    outputs = {}
    module = None
    for path in paths:
        with open(path, errors="replace") as stream:
            for line in stream:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    outputs[module].update(name.strip() for name in found.group(2).split(","))
    return outputs


def kit_models():
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(root, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
             os.path.join(root, "sg13g2_io", "verilog", "sg13g2_io.v")]
    paths += sorted(glob.glob(os.path.join(root, "sg13g2_sram", "verilog", "RM_IHPSG13_*.v")))
    missing = [path for path in paths[:2] if not os.path.isfile(path)]
    if missing:
        raise NetlistError(f"cell models not found: {', '.join(missing)}")
    return model_outputs(paths)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, outputs):
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}
        self.widths = {}
        with open(path, errors="replace") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        self.parse(TOKEN.findall(text))
        self.connect(outputs)

    def parse(self, tokens):
        position = 0
        count = len(tokens)
        seen_module = False

        def statement_end(start):
            end = start
            while end < count and tokens[end] != ";":
                end += 1
            return end

        while position < count:
            word = tokens[position]
            if word == "module":
                if seen_module:
                    raise NetlistError("netlist holds more than one module; a flat netlist is expected")
                seen_module = True
                position = statement_end(position) + 1
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                end = statement_end(position)
                body = tokens[position + 1:end]
                width = None
                if len(body) >= 5 and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name != ",":
                        name = clean(name)
                        if width:
                            self.widths[name] = width
                        if word != "wire":
                            self.ports[name] = word
                position = end + 1
            elif word == "assign":
                raise NetlistError("assign statements are not supported; write the netlist without them")
            else:
                position = self.instance(tokens, position)
        if not seen_module:
            raise NetlistError("no module in the netlist")

    def bits(self, expression):
        """Net bits of a connection, most significant first."""
        if not expression:
            return []
        if expression[0] == "{":
            result = []
            item = []
            for token in expression[1:-1] + [","]:
                if token == ",":
                    result += self.bits(item)
                    item = []
                else:
                    item.append(token)
            return result
        name = clean(expression[0])
        if re.match(r"\d+'", name):
            width = int(name.split("'")[0])
            return [f"const:{name}"] * width
        if len(expression) >= 4 and expression[1] == "[" and expression[3] == "]":
            return [f"{name}[{expression[2]}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def instance(self, tokens, position):
        master = tokens[position]
        position += 1
        if tokens[position] == "#":
            depth = 0
            while True:
                position += 1
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = clean(tokens[position])
        if tokens[position + 1] != "(":
            raise NetlistError(f"cannot read the statement at {master} {name}")
        position += 2
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise NetlistError(f"{name}: only named connections are supported")
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            position = start
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            pins[pin] = self.bits(tokens[start:position])
            position += 1
        if tokens[position + 1] != ";":
            raise NetlistError(f"{name}: statement does not end")
        if name in self.masters:
            raise NetlistError(f"instance {name} appears twice")
        self.masters[name] = master
        self.pins[name] = pins
        return position + 2

    def connect(self, outputs):
        for name, pins in self.pins.items():
            master = self.masters[name]
            if master not in outputs:
                raise NetlistError(f"no cell model for {master} ({name})")
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if net.startswith("const:"):
                        continue
                    key = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
                    if pin in outputs[master]:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)

    def net(self, instance, pin):
        nets = self.pins.get(instance, {}).get(pin, [])
        return nets[0] if len(nets) == 1 and not nets[0].startswith("const:") else None

    def port_net(self, port):
        """Core-side net of the pad on a top port."""
        for instance, _pin in self.loads.get(port, []) + ([self.driver[port]] if port in self.driver else []):
            pins = self.pins[instance]
            for pad_pin in ("p2c", "c2p"):
                if pad_pin in pins:
                    return self.net(instance, pad_pin)
        raise NetlistError(f"no pad on port {port}")

    def source(self, net):
        """Net and inversion count behind buffers and inverters."""
        inversions = 0
        for _ in range(1000):
            if net not in self.driver:
                return net, inversions
            instance, _pin = self.driver[net]
            master = self.masters[instance]
            if BUFFERS.match(master) or INVERTERS.match(master):
                inversions += 1 if INVERTERS.match(master) else 0
                net = self.net(instance, "A")
                if net is None:
                    return None, inversions
            else:
                return net, inversions
        raise NetlistError(f"buffer loop behind {net}")


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def scan_out_pin(netlist, port, test_mode_net):
    net, inversions = netlist.source(netlist.port_net(port))
    if net is None or net not in netlist.driver:
        raise NetlistError(f"{port}: no driver behind the pad")
    mux, _pin = netlist.driver[net]
    if not MUXES.match(netlist.masters[mux]):
        raise NetlistError(f"{port}: driven by {netlist.masters[mux]} {mux}, not a test multiplexer")
    select, select_inversions = netlist.source(netlist.net(mux, "S"))
    if select != test_mode_net:
        raise NetlistError(f"{port}: multiplexer {mux} is not selected by test_mode")
    pin = "A0" if select_inversions % 2 else "A1"
    return (mux, pin), inversions


def scan_loads(netlist, net, scan_outs):
    """Scan pins that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if pin == "SCD":
                found.append(((instance, pin), inversions))
            elif (instance, pin) in scan_outs:
                found.append(((instance, pin), inversions))
            elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                output = netlist.net(instance, "X" if BUFFERS.match(master) else "Y")
                if output:
                    pending.append((output, inversions + (1 if INVERTERS.match(master) else 0)))
    return found


def trace(netlist, scan_ins, scan_out_ports, enable_port, test_mode_port, spare=None):
    test_mode_net = netlist.port_net(test_mode_port)
    enable_net = netlist.port_net(enable_port)
    scan_outs = {}
    for chain, port in enumerate(scan_out_ports):
        pin, inversions = scan_out_pin(netlist, port, test_mode_net)
        scan_outs[pin] = (chain, inversions)

    scan_flops = {name for name, pins in netlist.pins.items() if "SCD" in pins}
    errors = []
    chains = []
    placed = {}
    enable_cache = {}

    for chain, port in enumerate(scan_ins):
        flops = []
        inversions = 0
        net = netlist.port_net(port)
        while True:
            targets = scan_loads(netlist, net, scan_outs)
            if len(targets) != 1:
                where = flops[-1] if flops else port
                names = ", ".join(f"{instance}/{pin}" for (instance, pin), _ in targets[:4])
                errors.append(f"chain {chain}: {len(targets)} scan pins follow {where}" + (f" ({names})" if names else ""))
                break
            (instance, pin), more = targets[0]
            inversions += more
            if (instance, pin) in scan_outs:
                end_chain, end_inversions = scan_outs[(instance, pin)]
                inversions += end_inversions
                if end_chain != chain:
                    errors.append(f"chain {chain}: ends on the scan output of chain {end_chain}")
                break
            if instance in placed:
                errors.append(f"chain {chain}: {instance} is already on chain {placed[instance]}")
                break
            placed[instance] = chain
            flops.append(instance)
            enable = netlist.net(instance, "SCE")
            if enable not in enable_cache:
                enable_cache[enable] = netlist.source(enable) if enable else (None, 0)
            source, enable_inversions = enable_cache[enable]
            if source != enable_net or enable_inversions % 2:
                errors.append(f"chain {chain}: SCE of {instance} is not driven by {enable_port}")
            net = netlist.net(instance, "Q")
            if net is None:
                errors.append(f"chain {chain}: {instance} has no Q net")
                break
        chains.append({"chain": chain, "scan_in": port, "scan_out": scan_out_ports[chain],
                       "flops": flops, "inverted": inversions % 2})

    unchained = sorted(scan_flops - placed.keys())
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, e.g. {', '.join(unchained[:3])}")
    plain = sorted(name for name, master in netlist.masters.items()
                   if re.match(r"^sg13g2_(df|dlh|dll)\w*$", master))
    spares = [name for name in plain if spare and fnmatch.fnmatchcase(name, spare)]
    plain = [name for name in plain if name not in spares]
    if plain:
        errors.append(f"{len(plain)} flops or latches without scan, e.g. {', '.join(plain[:3])}")
    chained_spares = sorted(name for name in placed if spare and fnmatch.fnmatchcase(name, spare))
    if chained_spares:
        errors.append(f"{len(chained_spares)} spare flops on a chain, e.g. {', '.join(chained_spares[:3])}")
    return chains, errors, spares


def compare_with_flow(chains, path):
    """Chains as the flow's stitch step logged them."""
    logged = {}
    with open(path, errors="replace") as stream:
        for line in stream:
            found = re.match(r"scan: chain (\d+) +\S+ +-> +\S+ +(\d+) flops, ends on (\S+)", line)
            if found:
                logged[int(found.group(1))] = (int(found.group(2)), found.group(3).replace("\\", ""))
    if not logged:
        return [f"{path}: no chains logged"]
    errors = []
    for chain in chains:
        found = (len(chain["flops"]), chain["flops"][-1] if chain["flops"] else "-")
        if logged.get(chain["chain"]) != found:
            errors.append(f"chain {chain['chain']}: {found[0]} flops ending on {found[1]}, "
                          f"the flow stitched {logged.get(chain['chain'])}")
    return errors


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="in_data")
    parser.add_argument("--scan-out", default="req_addr")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--report", help="chain table")
    parser.add_argument("--plusargs", help="chain lengths as testbench plusargs")
    parser.add_argument("--flow-log", help="log of the stitch step, whose chains must match")
    parser.add_argument("--spare", help="name pattern of spare flops, which stay off the chains")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, kit_models())
        scan_ins = [f"{arguments.scan_in}[{chain}]" for chain in range(arguments.chains)]
        scan_outs = [f"{arguments.scan_out}[{chain}]" for chain in range(arguments.chains)]
        chains, errors, spares = trace(netlist, scan_ins, scan_outs, arguments.enable, arguments.test_mode,
                                       arguments.spare)
        if arguments.flow_log:
            errors += compare_with_flow(chains, arguments.flow_log)
    except (NetlistError, OSError) as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    lines = [f"{'chain':>5} {'scan_in':<12} {'scan_out':<12} {'flops':>6} {'inverted':>8}  last flop"]
    for chain in chains:
        last = chain["flops"][-1] if chain["flops"] else "-"
        lines.append(f"{chain['chain']:>5} {chain['scan_in']:<12} {chain['scan_out']:<12} "
                     f"{len(chain['flops']):>6} {chain['inverted']:>8}  {last}")
    lengths = [len(chain["flops"]) for chain in chains]
    lines.append(f"total {sum(lengths)} flops, longest chain {max(lengths)}, shortest {min(lengths)}")
    if arguments.spare:
        lines.append(f"spares {len(spares)} flops named {arguments.spare}, on no chain")
    lines += [f"error: {error}" for error in errors]
    lines.append(f"scan chains: {'FAIL' if errors else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    if arguments.plusargs and not errors:
        with open(arguments.plusargs, "w") as stream:
            for chain in chains:
                stream.write(f"+chain{chain['chain']}_length={len(chain['flops'])}\n")
                stream.write(f"+chain{chain['chain']}_inverted={chain['inverted']}\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
