#!/usr/bin/env python3
# ============================================================================
# scan_trace.py   Scan chains traced in a gate-level netlist
# ============================================================================

import argparse
import re
import sys

CHAIN_COUNT = 16

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;.=:])
""", re.VERBOSE | re.DOTALL)

PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_][A-Za-z0-9_$]*)")
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unparsed text on line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def statements(text):
    """Token lists of a netlist, split at semicolons and endmodule."""
    items = []
    current = []
    for kind, value in tokens(text):
        if kind == "punct" and value == ";":
            items.append(current)
            current = []
        elif kind == "name" and value == "endmodule" and not current:
            items.append([(kind, value)])
        else:
            current.append((kind, value))
    if current:
        raise NetlistError("netlist ends inside a statement")
    return items


def net_reference(items, start):
    """Net name at items[start], with an optional bit select, and the next index."""
    kind, value = items[start]
    if kind == "constant":
        return value, start + 1
    if kind not in ("name", "escaped"):
        raise NetlistError(f"expected a net, found {value!r}")
    index = start + 1
    if index + 2 < len(items) and items[index][1] == "[" and items[index + 2][1] == "]":
        value = f"{value}[{items[index + 1][1]}]"
        index += 3
    return value, index


def parse_connection(items, start):
    """Nets of one pin connection, up to the closing parenthesis."""
    nets = []
    index = start
    depth = 0
    while True:
        kind, value = items[index]
        if value == "(" and kind == "punct":
            depth += 1
            index += 1
        elif value == ")" and kind == "punct":
            depth -= 1
            index += 1
            if depth == 0:
                return nets, index
        elif kind == "punct" and value in "{},":
            index += 1
        else:
            net, index = net_reference(items, index)
            nets.append(net)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.instances = {}
        self.aliases = {}
        self.inputs = set()
        self.outputs = set()
        modules = 0
        for items in statements(text):
            if not items:
                continue
            head = items[0][1]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("more than one module, only flat netlists are read")
                continue
            if head in ("endmodule", "wire", "supply0", "supply1", "parameter"):
                continue
            if head in ("input", "output", "inout"):
                self.ports(head, items)
            elif head == "assign":
                left, index = net_reference(items, 1)
                if items[index][1] != "=":
                    raise NetlistError(f"unparsed assign to {left}")
                right, _ = net_reference(items, index + 1)
                self.aliases[left] = right
            else:
                self.instance(items)

    def ports(self, direction, items):
        width = None
        names = []
        index = 1
        if items[index][1] == "[":
            width = (int(items[index + 1][1]), int(items[index + 3][1]))
            index += 5
        for kind, value in items[index:]:
            if kind in ("name", "escaped"):
                names.append(value)
        target = self.inputs if direction == "input" else self.outputs
        for name in names:
            if width is None:
                target.add(name)
            else:
                low, high = sorted(width)
                target.update(f"{name}[{bit}]" for bit in range(low, high + 1))

    def instance(self, items):
        if len(items) < 3 or items[0][0] not in ("name", "escaped") or items[2][1] != "(":
            raise NetlistError(f"unparsed statement starting {' '.join(v for _, v in items[:4])}")
        master = items[0][1]
        name = items[1][1]
        pins = {}
        index = 3
        while items[index][1] != ")":
            if items[index][1] == ",":
                index += 1
                continue
            if items[index][1] != ".":
                raise NetlistError(f"{name}: positional connections are not read")
            pin = items[index + 1][1]
            nets, index = parse_connection(items, index + 2)
            pins[pin] = nets
        self.instances[name] = (master, pins)


def model_ports(paths):
    """Port directions of every module in the model files."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            ports = {}
            for direction, port in PORT.findall(match.group(2)):
                ports[port] = direction
            directions[match.group(1)] = ports
    return directions


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"(\d+) (\d+) (\S+)", line)
            if not match:
                raise NetlistError(f"{path} line {number} is not read: {line!r}")
            chain, position, name = int(match.group(1)), int(match.group(2)), match.group(3)
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                raise NetlistError(f"{path} line {number}: chain {chain} position {position} out of order")
            flops.append(name.replace("\\", ""))
    return chains


def trace(netlist, drivers, index):
    """Flops of one chain from first to last, its parity and the fault found, if any."""
    net = f"scan_out[{index}]"
    chain = []
    parity = 0

    def ending(fault):
        return chain[::-1], parity, fault

    for _ in range(len(netlist.instances) + len(netlist.aliases) + 2):
        if not net:
            return ending(f"is open after {len(chain)} flops")
        if net == f"scan_in[{index}]":
            return ending(None)
        if net in netlist.inputs:
            return ending(f"reaches port {net} after {len(chain)} flops")
        if "'" in net:
            return ending(f"is tied to {net} after {len(chain)} flops")
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return ending(f"net {net} has {len(sources)} drivers after {len(chain)} flops")
        name, pin = sources[0]
        master, pins = netlist.instances[name]
        if master.startswith("SDF") and pin == "QN":
            chain.append(name)
            parity ^= 1
            net = (pins.get("SI") or [""])[0]
        elif master.startswith(("BUF", "HB")) and pin == "Y":
            net = (pins.get("A") or [""])[0]
        elif master.startswith(("INV", "CKINV")) and pin == "Y":
            parity ^= 1
            net = (pins.get("A") or [""])[0]
        else:
            return ending(f"is driven by {name} ({master}) after {len(chain)} flops")
    return ending("loops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chains")
    parser.add_argument("--models", nargs="+", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        directions = model_ports(options.models)
        intended = read_chain_file(options.chains) if options.chains else None
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"trace: {error}")
        return 2

    # Cells without a model
    stubs = set()
    missing = set()
    for name, (master, pins) in netlist.instances.items():
        if master in directions:
            continue
        if any(pins.values()):
            missing.add(master)
        else:
            stubs.add(master)
    if missing:
        print(f"trace: no model for {', '.join(sorted(missing))}")
        return 2
    with open(f"{options.out}/stubs.v", "w") as handle:
        for master in sorted(stubs):
            handle.write(f"module {master} ();\nendmodule\n")

    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if directions[master].get(pin) == "output":
                for net in nets:
                    drivers.setdefault(net, []).append((name, pin))

    faults = []
    if intended is not None and sorted(intended) != list(range(CHAIN_COUNT)):
        faults.append(f"chain file holds chains {sorted(intended)}, expected 0 to {CHAIN_COUNT - 1}")
        intended = {index: intended.get(index, []) for index in range(CHAIN_COUNT)}

    flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("SDF")}

    # Spare flops (named spare_*) stay outside the chains when their scan
    # enable and scan input are tied low, their clock comes from a clock gate
    # whose clock is tied low, and their output is unloaded.
    loaded = {net for name, (master, pins) in netlist.instances.items()
              for pin, nets in pins.items() if directions[master].get(pin) == "input" for net in nets}

    def tied_low(nets):
        return len(nets) == 1 and all(netlist.instances[driver][0].startswith("TIELO")
                                      for driver, _ in drivers.get(nets[0], [])) \
            and len(drivers.get(nets[0], [])) == 1

    def gated_off(nets):
        """Driven by a clock gate alone, whose clock is tied low."""
        sources = drivers.get(nets[0], []) if len(nets) == 1 else []
        if len(sources) != 1 or sources[0][1] != "GCLK":
            return False
        gate_master, gate_pins = netlist.instances[sources[0][0]]
        return gate_master.startswith("ICG") and tied_low(gate_pins.get("CLK", []))

    spares = set()
    for name in sorted(flops):
        if not name.startswith("spare_"):
            continue
        pins = netlist.instances[name][1]
        untied = [pin for pin in ("SE", "SI") if not tied_low(pins.get(pin, []))]
        if not gated_off(pins.get("CLK", [])):
            untied.insert(0, "CLK")
        if pins.get("QN") and any(net in loaded for net in pins["QN"]):
            untied.append("QN loaded")
        if untied:
            faults.append(f"spare flop {name} is not tied off: {', '.join(untied)}")
        else:
            spares.add(name)
    flops -= spares
    if spares:
        print(f"trace: {len(spares)} spare flops tied off and left out")
    owner = {}
    expected = []
    for index in range(CHAIN_COUNT):
        chain, parity, fault = trace(netlist, drivers, index)
        if fault:
            faults.append(f"chain {index} {fault}")
        for name in chain:
            if name in owner:
                faults.append(f"{name} is on chains {owner[name]} and {index}")
            owner[name] = index
        length = len(chain)
        if intended is not None:
            wanted = intended[index]
            if chain != wanted:
                differs = next((position for position, (found, stitched) in enumerate(zip(chain, wanted))
                                if found != stitched), min(len(chain), len(wanted)))
                faults.append(f"chain {index} has {len(chain)} flops, stitched {len(wanted)}, first difference at position {differs}")
                parity = len(wanted) % 2
            length = len(wanted)
        elif fault:
            length = 0
        expected.append((index, length, parity))
        print(f"trace: chain {index:2d} {len(chain):4d} flops, parity {parity}{', ' + fault if fault else ''}")

    off_chain = sorted(flops - set(owner))
    if off_chain:
        faults.append(f"{len(off_chain)} of {len(flops)} scan flops on no chain, first {off_chain[0]}")
    if not flops:
        faults.append("no scan flop in the netlist")

    with open(f"{options.out}/expect.txt", "w") as handle:
        for index, length, parity in expected:
            handle.write(f"{index} {length} {parity}\n")

    print(f"trace: {len(owner)} of {len(flops)} scan flops on {CHAIN_COUNT} chains")
    for fault in faults:
        print(f"trace: FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"trace: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
