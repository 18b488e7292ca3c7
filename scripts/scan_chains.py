#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py   Scan chains traced through a gate-level netlist
# ------------------------------------------------------------------------------
"""Usage: scan_chains.py TOP NETLIST[,NETLIST...] CELL_MODELS

Traces each chain back from the top's scan_out[i] through buffers, inverters,
lockup latches, scan flops and hardened blocks defined in the netlists to a
scan input, and prints one line a chain: index, flops, polarity, latches,
inverters and the scan input reached. Every SDFH flop inverts from SI to QN,
so the polarity is the flop count plus the inverters, modulo two. Exits 1 on
a broken chain, a scan flop on no chain or on two, or a flop without scan.
"""

import re
import sys

CHAINS = 8


def bits(declaration):
    """Port or wire names of one declaration, one entry a bit."""
    found = re.match(r"\s*(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\])?\s*(.*)", declaration, re.S)
    high, low, names = found.groups()
    result = []
    for name in (name.strip() for name in names.split(",")):
        if not name:
            continue
        if high is None:
            result.append(name)
        else:
            step = -1 if int(high) >= int(low) else 1
            result += [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
    return result


def connection_bits(expression, width):
    """Nets of a port connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    if width == 1 or re.search(r"\[\d+\]$", expression):
        return [expression]
    return [f"{expression}[{index}]" for index in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword == "input":
                self.inputs += bits(statement[len("input"):])
            elif keyword == "output":
                self.outputs += bits(statement[len("output"):])
            elif keyword in ("wire", "inout", "logic"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[left.strip()] = right.strip()
            else:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if found:
                    cell, name, pins = found.groups()
                    connections = dict(re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^{}]*\})*)\)", pins))
                    self.instances[name] = (cell, connections)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for name, body in re.findall(r"^\s*module\s+(\S+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M):
            modules[name] = Module(name, body)
    return modules


def cell_outputs(path):
    outputs = {}
    text = open(path).read()
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        outputs[name] = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            outputs[name].update(pin.strip() for pin in declaration.split(","))
    return outputs


class Design:
    def __init__(self, top, modules, leaf_outputs):
        self.top = top
        self.modules = modules
        self.leaf_outputs = leaf_outputs
        self.drivers = {}
        self.port_nets = {}
        for module in modules.values():
            drivers = {}
            for name, (cell, connections) in module.instances.items():
                if cell in modules:
                    child = modules[cell]
                    nets = self.instance_bits(child, connections)
                    self.port_nets[(module.name, name)] = nets
                    for port in child.outputs:
                        if port in nets:
                            drivers[nets[port]] = (name, port)
                else:
                    for pin, net in connections.items():
                        if pin in leaf_outputs.get(cell, ()):
                            drivers[net.strip()] = (name, pin)
            self.drivers[module.name] = drivers

    @staticmethod
    def instance_bits(child, connections):
        """Net in the parent for each port bit of a child instance."""
        nets = {}
        for port, expression in connections.items():
            port_bits = [bit for bit in child.inputs + child.outputs if bit == port or bit.startswith(port + "[")]
            for bit, net in zip(port_bits, connection_bits(expression, len(port_bits))):
                nets[bit] = net
        return nets

    def flops(self, module_name, path=()):
        """Hierarchical names of every scan flop and plain flop."""
        scan, plain = set(), set()
        for name, (cell, _) in self.modules[module_name].instances.items():
            full = "/".join(path + (name,))
            if cell in self.modules:
                inner_scan, inner_plain = self.flops(cell, path + (name,))
                scan |= inner_scan
                plain |= inner_plain
            elif cell.startswith("SDF"):
                scan.add(full)
            elif cell.startswith("DFF"):
                plain.add(full)
        return scan, plain


def trace(design, chain, on_chain, errors):
    stack = []
    module = design.modules[design.top]
    net = f"scan_out[{chain}]"
    flops = latches = inverters = 0
    start = None
    seen = set()
    while True:
        found = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if found and not stack:
            start = int(found.group(1))
            break
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if stack and net in module.inputs:
            parent, instance = stack.pop()
            net = design.port_nets[(parent.name, instance)][net]
            module = parent
            continue
        driver = design.drivers[module.name].get(net)
        if driver is None:
            errors.append(f"chain {chain}: net {net} in {module.name} has no driver after {flops} flops")
            break
        name, pin = driver
        full = "/".join([instance for _, instance in stack] + [name])
        if full in seen:
            errors.append(f"chain {chain}: loop at {full}")
            break
        seen.add(full)
        cell, pins = module.instances[name]
        if cell in design.modules:
            stack.append((module, name))
            module = design.modules[cell]
            net = pin
            continue
        base = cell.split("_ASAP7")[0]
        if base.startswith(("BUF", "HB")):
            net = pins["A"].strip()
        elif base.startswith("INV"):
            inverters += 1
            net = pins["A"].strip()
        elif base.startswith("SDFH") and pin == "QN":
            flops += 1
            if full in on_chain:
                errors.append(f"chain {chain}: {full} is also on chain {on_chain[full]}")
            on_chain[full] = chain
            net = pins["SI"].strip()
        elif base.startswith("DLL") and pin == "Q":
            latches += 1
            net = pins["D"].strip()
        else:
            errors.append(f"chain {chain}: passes through {cell} {full} pin {pin}")
            break
    if start is not None and start != chain:
        errors.append(f"chain {chain}: begins at scan_in[{start}]")
    return flops, latches, inverters, start


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    top, netlists, cells = sys.argv[1], sys.argv[2].split(","), sys.argv[3]
    modules = read_modules(netlists)
    if top not in modules:
        print(f"scan_chains: no module {top} in {', '.join(netlists)}", file=sys.stderr)
        return 1
    design = Design(top, modules, cell_outputs(cells))

    errors = []
    on_chain = {}
    for chain in range(CHAINS):
        flops, latches, inverters, start = trace(design, chain, on_chain, errors)
        invert = (flops + inverters) % 2
        print(f"{chain} {max(flops, 1)} {invert} {latches} {inverters} {start if start is not None else '-'}")

    scan_flops, plain_flops = design.flops(top)
    missing = sorted(scan_flops - set(on_chain))
    for name in missing[:10]:
        errors.append(f"scan flop {name} is on no chain")
    if len(missing) > 10:
        errors.append(f"... {len(missing) - 10} more scan flops on no chain")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, such as {sorted(plain_flops)[0]}")

    print(f"scan_chains: {len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(plain_flops)} without scan",
          file=sys.stderr)
    for error in errors:
        print(f"scan_chains: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
