#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py   Functional patch of a routed netlist at its change points
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

import eco_cones
from eco_cones import EcoError, plain_name


# ------------------------------------------------------------------ cell functions
OPERATORS = {"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}
FIXED = {"TIEHI": {"H": "1"}, "TIELO": {"L": "0"}}

# Sources of a net up to which the random patterns are checked for every
# combination. 4,096 patterns leave one of 256 out with odds of about 1e-5,
# and a net then has its logic copied rather than a base net read.
COVER_SOURCES = 8

# Base nets of a net's value that are put to the proof, at most, where the
# net has more sources than the patterns cover.
PROOF_CANDIDATES = 2


def compile_function(text, cell):
    """A Liberty function as a Python function of its input pins."""
    names = []
    code = []
    for token in re.findall(r"[A-Za-z_]\w*|[01]|\S", text):
        if token in OPERATORS:
            code.append(OPERATORS[token])
        elif token in ("0", "1"):
            code.append("0" if token == "0" else "MASK")
        elif re.match(r"[A-Za-z_]\w*$", token):
            if token not in names:
                names.append(token)
            code.append(f"pins[{token!r}]")
        else:
            raise EcoError(f"{cell}: cannot read function {text!r} near {token!r}")
    source = " ".join(code) or "0"
    return names, eval(f"lambda pins, MASK: ({source}) & MASK")


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1), cell)
    for prefix, outputs in FIXED.items():
        for cell in list(functions) + [f"{prefix}x1_ASAP7_75t_{vt}" for vt in ("R", "L", "SL")]:
            if cell.startswith(prefix):
                functions[cell] = {pin: compile_function(value, cell) for pin, value in outputs.items()}
    return functions


# ------------------------------------------------------------------ simulation
class Model:
    """Bit-parallel values of every net of a flat netlist, with registers,
    clock gates, macros and input ports as free sources."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.order = self.sort()

    def output_pins(self, instance):
        master, pins = self.netlist.cells[instance]
        lef = self.netlist.masters[master]["pins"]
        return [pin for pin in pins if lef.get(pin) == "OUTPUT"]

    def source_key(self, instance, pin):
        kind = self.netlist.kind(instance)
        if kind in ("flop", "latch"):
            return ("register", plain_name(instance)), pin == "QN"
        return (kind, plain_name(instance), pin), False

    def sort(self):
        netlist = self.netlist
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if netlist.kind(name) != "logic" or not self.output_pins(name):
                continue
            if master not in self.functions:
                raise EcoError(f"no Liberty function for {master} ({name})")
            inputs = {net for pin, net in pins.items() if pin not in self.output_pins(name)}
            driven = [net for net in inputs if netlist.driver.get(net, ("",))[0] == "cell"
                      and netlist.kind(netlist.driver[net][1]) == "logic"]
            waiting[name] = len(driven)
            for net in driven:
                users[net].append(name)
            if not driven:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for pin in self.output_pins(name):
                for user in users.get(netlist.cells[name][1][pin], []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(waiting):
            raise EcoError(f"{netlist.path}: combinational loop through "
                           f"{len(waiting) - len(order)} cells")
        return order

    def run(self, sources, width):
        """Values of every net. sources maps a source key to its value; a new
        key gets fresh random bits."""
        netlist = self.netlist
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}

        def source(key):
            if key not in sources:
                sources[key] = random.getrandbits(width)
            return sources[key]

        for net, (kind, instance, pin) in netlist.driver.items():
            if kind == "port":
                values[net] = source(("port", instance))
            elif netlist.kind(instance) != "logic":
                key, inverted = self.source_key(instance, pin)
                value = source(key)
                values[net] = value ^ mask if inverted else value
        for name in self.order:
            master, pins = netlist.cells[name]
            inputs = {}
            for pin, net in pins.items():
                if net not in values:
                    values[net] = source(("undriven", netlist.path, net))
                inputs[pin] = values[net]
            for pin in self.output_pins(name):
                names, function = self.functions[master].get(pin, (None, None))
                if function is None:
                    raise EcoError(f"no Liberty function for {master}/{pin}")
                values[pins[pin]] = function(inputs, mask)
        return values


# ------------------------------------------------------------------ patch file
def read_patch(path):
    rewires = []
    clocks = []
    kept = []
    changes = []
    shared = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "rewire" and len(words) >= 5 and all("=" in word for word in words[4:]):
                operands = dict(word.split("=", 1) for word in words[4:])
                rewires.append((words[1], words[2], (words[3], operands)))
            elif words[0] == "clock" and len(words) == 3:
                clocks.append((words[1], words[2]))
            elif words[0] == "keep" and len(words) == 2:
                kept.append(words[1])
            elif words[0] == "change" and len(words) == 3:
                changes.append((words[1], words[2]))
            elif words[0] == "share" and len(words) == 3:
                shared.append((words[1], words[2]))
            else:
                raise EcoError(f"{path}:{number}: cannot read {line!r}")
    if not rewires:
        raise EcoError(f"{path}: no rewire line")
    return rewires, clocks, kept, changes, shared


def evaluate(expression, sources, width):
    """Value of an expression of register names with ~ & | ^ and parentheses."""
    mask = (1 << width) - 1
    code = []
    values = {}
    for token in re.findall(r"[\w/\[\].$]+|[~&|^()]", expression):
        if token in "~&|^()":
            code.append(token)
            continue
        key = ("register", token)
        if key not in sources:
            raise EcoError(f"expression {expression!r}: no register {token}")
        values[f"v{len(values)}"] = sources[key]
        code.append(f"v{len(values) - 1}")
    return eval(" ".join(code), {"__builtins__": {}}, values) & mask


# ------------------------------------------------------------------ patch
class Patch:
    def __init__(self, new, base, functions, width, seed, prover=None):
        self.new = new
        self.base = base
        self.width = width
        self.mask = (1 << width) - 1
        random.seed(seed)
        self.new_model = Model(new, functions)
        self.base_model = Model(base, functions)
        self.sources = {}
        self.new_values = self.new_model.run(self.sources, width)
        self.base_values = self.base_model.run(self.sources, width)
        self.lookup = eco_cones.Cones(new, base)
        self.coverage = {}
        # prover: None, or (command, liberty paths, work folder)
        self.prover = prover
        self.decided = {}
        self.proven = {}
        self.proof_runs = 0

    # Base nets by value, as reuse candidates for nets of the new netlist
    def index(self, excluded):
        table = defaultdict(list)
        for net, value in self.base_values.items():
            if net in excluded or net.startswith("1'b"):
                continue
            driver = self.base.driver.get(net)
            if driver is None:
                continue
            table[value].append(net)
        # A buffer's output carries its input's value later, so a net that no
        # buffer drives is read first, and of those the one with fewest loads.
        def order(net):
            kind, instance, pin = self.base.driver[net]
            buffered = kind == "cell" and re.match(r"(BUF|HB)", self.base.cells[instance][0]) is not None
            return (buffered, len(self.base.loads.get(net, [])), net)

        for nets in table.values():
            nets.sort(key=order)
        return table

    def covered(self, keys):
        """True when the patterns hold every combination of the sources."""
        if keys in self.coverage:
            return self.coverage[keys]
        result = len(keys) <= COVER_SOURCES
        if result:
            values = [self.sources[key] for key in sorted(keys)]
            for combination in range(1 << len(values)):
                hits = self.mask
                for index, value in enumerate(values):
                    hits &= value if combination >> index & 1 else value ^ self.mask
                if not hits:
                    result = False
                    break
        self.coverage[keys] = result
        return result

    def support(self, netlist, net, memo):
        """Source keys that a net depends on, through logic."""
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = netlist.driver.get(net)
        if driver is None or net.startswith("1'b"):
            result = frozenset()
        elif driver[0] == "port":
            result = frozenset([("port", driver[1])])
        elif netlist.kind(driver[1]) != "logic":
            model = self.new_model if netlist is self.new else self.base_model
            result = frozenset([model.source_key(driver[1], driver[2])[0]])
        else:
            master, pins = netlist.cells[driver[1]]
            lef = netlist.masters[master]["pins"]
            result = frozenset().union(*[self.support(netlist, input_net, memo)
                                         for pin, input_net in pins.items() if lef.get(pin) != "OUTPUT"])
        memo[net] = result
        return result

    def base_leaf(self, net):
        kind, instance, pin = self.base.driver[net]
        if kind == "port":
            return ("port", instance, "")
        return ("cell", instance, pin)

    # -------------------------------------------------------------- proof
    def prove_reuse(self, roots, table, new_registers, leaves):
        """Proves base nets equal to the nets of the roots' cones that have
        more sources than the patterns cover. Each such net whose value a base
        net of no other sources carries is a candidate; the checker takes all
        of them in one run, and a pair is reused only after a run in which
        every pair it held was proven."""
        if self.prover is None:
            return
        new_memo = {}
        base_memo = {}
        pairs = []
        pending = list(roots)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net in ("1'b0", "1'b1") or net in leaves:
                continue
            seen.add(net)
            source = self.new.driver.get(net)
            if source is None or source[0] != "cell":
                continue
            instance = source[1]
            if instance in new_registers or self.new.kind(instance) != "logic":
                continue
            value = self.new_values[net]
            support = self.support(self.new, net, new_memo)
            if net not in self.proven and value not in (0, self.mask) and not self.covered(support):
                found = [candidate for candidate in table.get(value, [])
                         if self.support(self.base, candidate, base_memo) <= support]
                for candidate in found[:PROOF_CANDIDATES]:
                    if (net, candidate) not in self.decided:
                        pairs.append((net, candidate))
            master, pins = self.new.cells[instance]
            lef = self.new.masters[master]["pins"]
            pending.extend(input_net for input_pin, input_net in pins.items() if lef.get(input_pin) != "OUTPUT")
        while pairs:
            failing = self.run_prover(pairs)
            for index, pair in enumerate(pairs):
                if index in failing:
                    self.decided[pair] = False
                elif not failing:
                    self.decided[pair] = True
                    self.proven.setdefault(pair[0], pair[1])
            pairs = [pair for index, pair in enumerate(pairs) if index not in failing] if failing else []

    def cone_text(self, netlist, model, nets, key_names, inputs):
        """Body of a module whose output y<k> is the k-th net's logic, with
        registers, macros, clock gates and ports as inputs named by
        key_names, which both sides share."""
        names = {}

        def name(net):
            if net in ("1'b0", "1'b1"):
                return net
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        lines = []
        done_nets = set()
        done_cells = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in done_nets or net in ("1'b0", "1'b1"):
                continue
            done_nets.add(net)
            driver = netlist.driver.get(net)
            if driver is None:
                key, inverted = ("undriven", netlist.path, net), False
            elif driver[0] == "port":
                key, inverted = ("port", driver[1]), False
            elif netlist.kind(driver[1]) != "logic":
                key, inverted = model.source_key(driver[1], driver[2])
            else:
                key = None
            if key is not None:
                source = key_names.setdefault(key, f"s{len(key_names)}")
                inputs.add(source)
                lines.append(f"  assign {name(net)} = {'~' if inverted else ''}{source};")
                continue
            instance = driver[1]
            if instance in done_cells:
                continue
            done_cells.add(instance)
            master, pins = netlist.cells[instance]
            lef = netlist.masters[master]["pins"]
            connections = ", ".join(f".{pin}({name(pin_net)})" for pin, pin_net in sorted(pins.items()))
            lines.append(f"  {master} c{len(done_cells)} ({connections});")
            pending.extend(pin_net for pin, pin_net in pins.items() if lef.get(pin) != "OUTPUT")
        lines += [f"  assign y{index} = {name(net)};" for index, net in enumerate(nets)]
        wires = [f"  wire {wire};" for wire in sorted(names.values())]
        return wires + lines

    def run_prover(self, pairs):
        """Indices of the pairs that the checker found different; empty when
        it proved them all."""
        command, liberty, work = self.prover
        self.proof_runs += 1
        folder = os.path.join(work, f"run_{self.proof_runs}")
        os.makedirs(os.path.join(folder, "in"), exist_ok=True)
        key_names = {}
        inputs = set()
        golden = self.cone_text(self.base, self.base_model, [base for new, base in pairs], key_names, inputs)
        candidate = self.cone_text(self.new, self.new_model, [new for new, base in pairs], key_names, inputs)
        ports = sorted(inputs, key=lambda name: int(name[1:])) + [f"y{index}" for index in range(len(pairs))]
        header = [f"module cones ({', '.join(ports)});"]
        header += [f"  input {name};" for name in sorted(inputs, key=lambda name: int(name[1:]))]
        header += [f"  output y{index};" for index in range(len(pairs))]
        for file_name, body in (("golden.v", golden), ("candidate.v", candidate)):
            with open(os.path.join(folder, "in", file_name), "w") as handle:
                handle.write("\n".join(header + body + ["endmodule", ""]))
        with open(os.path.join(folder, "in", "liberty.txt"), "w") as handle:
            handle.write("".join(f"{os.path.abspath(path)}\n" for path in liberty))
        with open(os.path.join(folder, "pairs.txt"), "w") as handle:
            handle.write("".join(f"y{index} {new} {base}\n" for index, (new, base) in enumerate(pairs)))
        result = subprocess.run(shlex.split(command) + [folder], capture_output=True, text=True)
        if result.returncode == 0:
            print(f"eco_patch: proof {self.proof_runs}: {len(pairs)} pairs equal", file=sys.stderr)
            return set()
        failing_path = os.path.join(folder, "failing.txt")
        if result.returncode != 1 or not os.path.exists(failing_path):
            raise EcoError(f"proof of {len(pairs)} cone pairs in {folder} gave no answer "
                           f"(exit {result.returncode}): {result.stderr.strip()[-400:]}")
        failing = set()
        with open(failing_path) as handle:
            for line in handle:
                match = re.fullmatch(r"y(\d+)", line.strip())
                if not match or int(match.group(1)) >= len(pairs):
                    raise EcoError(f"{failing_path}: cannot read {line.strip()!r}")
                failing.add(int(match.group(1)))
        if not failing:
            raise EcoError(f"{failing_path}: the checker found a difference and named no pair")
        print(f"eco_patch: proof {self.proof_runs}: {len(failing)} of {len(pairs)} pairs differ", file=sys.stderr)
        return failing

    def copy(self, roots, table, new_registers, cells, leaves, constants):
        """Copies the cones of the new netlist's nets in roots, reading a base
        net wherever one has the same value and support."""
        self.prove_reuse(roots, table, new_registers, leaves)
        new_memo = {}
        base_memo = {}
        pending = list(roots)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                constants.add(net)
                continue
            if net in leaves or self.new.driver.get(net, ("", ""))[1] in cells:
                continue
            # A base net is read in place of a new one only where equal values
            # prove equal functions: its sources are among the new net's, and
            # the patterns hold every combination of those. Equal values on
            # random patterns alone once took a rarely true compare for
            # another net of the same sources.
            value = self.new_values[net]
            reuse = None
            support = self.support(self.new, net, new_memo)
            if self.covered(support):
                for candidate in table.get(value, []):
                    if self.support(self.base, candidate, base_memo) <= support:
                        reuse = candidate
                        break
            elif self.proven.get(net) in table.get(value, []):
                # Too many sources for the patterns: the checker proved it.
                reuse = self.proven[net]
            source = self.new.driver.get(net)
            if source is None:
                raise EcoError(f"net {net} of the new netlist has no driver")
            kind, instance, pin = source
            if kind == "cell" and instance in new_registers:
                leaves[net] = ("new", instance, pin)
                continue
            if reuse is not None:
                leaves[net] = self.base_leaf(reuse)
                continue
            if kind == "port" or self.lookup.is_leaf_kind(instance):
                raise EcoError(f"net {net} of the new netlist reads {instance}, "
                               f"whose value no base net carries")
            cells.add(instance)
            master, pins = self.new.cells[instance]
            lef = self.new.masters[master]["pins"]
            pending.extend(input_net for input_pin, input_net in pins.items() if lef.get(input_pin) != "OUTPUT")


def forward_cells(netlist, start_pins):
    """Logic cells reached from the given (instance, pin) inputs."""
    reached = set()
    pending = [instance for instance, pin in start_pins]
    while pending:
        instance = pending.pop()
        if instance in reached or netlist.kind(instance) != "logic":
            continue
        reached.add(instance)
        master, pins = netlist.cells[instance]
        for pin, net in pins.items():
            if netlist.masters[master]["pins"].get(pin) == "OUTPUT":
                pending.extend(load[1] for load in netlist.loads.get(net, []) if load[0] == "cell")
    return reached


def endpoint_pins(netlist, instance):
    return eco_cones.endpoints(netlist, instance)


def check(arguments, new, masters, functions, cells, leaves, roots, new_registers, kept):
    """Simulates the patched base against the new netlist on fresh patterns."""
    base = eco_cones.Netlist(arguments.base, masters)
    cells_by_name = dict(base.cells)
    new_outputs = {}
    for flop in new_registers:
        master, pins = new.cells[flop]
        cells_by_name[flop] = (master, {pin: f"eco_check/{net}" for pin, net in pins.items()})

    def mapped(net):
        if net in ("1'b0", "1'b1"):
            return net
        leaf = leaves.get(net)
        if leaf is None or leaf[0] == "new":
            return f"eco_check/{net}"
        kind, instance, pin = leaf
        if kind == "port":
            return base.find(instance)
        return base.cells[instance][1][pin]

    for instance in cells:
        master, pins = new.cells[instance]
        cells_by_name[f"eco_check/{instance}"] = (master, {pin: mapped(net) for pin, net in pins.items()})
    for kind, instance, pin, net in roots:
        if kind == "port":
            continue
        if instance in new_registers:
            continue
        master, pins = cells_by_name[instance]
        pins = dict(pins)
        pins[pin] = mapped(net)
        cells_by_name[instance] = (master, pins)
    for flop in new_registers:
        master, pins = cells_by_name[flop]
        lef = masters[master]["pins"]
        cells_by_name[flop] = (master, {pin: (mapped(new.cells[flop][1][pin]) if lef.get(pin) != "OUTPUT" else net)
                                        for pin, net in pins.items()})
    port_roots = {instance: mapped(net) for kind, instance, pin, net in roots if kind == "port"}

    patched = eco_cones.Netlist.__new__(eco_cones.Netlist)
    patched.path = "patched base"
    patched.masters = masters
    patched.cells = cells_by_name
    patched.ports = dict(base.ports)
    patched.aliases = dict(base.aliases)
    patched.driver = {}
    patched.loads = defaultdict(list)
    # A moved port leaves its old net, with that net's driver and other loads.
    for port, net in port_roots.items():
        old = patched.find(port)
        for master, pins in cells_by_name.values():
            for pin, pin_net in pins.items():
                if pin_net == old:
                    pins[pin] = f"eco_check/released/{old}"
        patched.aliases[old] = net
    patched.connect()

    random.seed(arguments.seed + 1)
    sources = {}
    new_values = Model(new, functions).run(sources, arguments.check_width)
    patched_values = Model(patched, functions).run(sources, arguments.check_width)
    mismatches = 0
    for name in new.cells:
        kind = new.kind(name)
        if kind == "logic":
            continue
        target = name if name in new_registers else None
        if target is None:
            matches = [name] if name in base.cells else [n for n in base.cells if plain_name(n) == plain_name(name)]
            target = matches[0]
        for pin in eco_cones.endpoints(new, name):
            if kind in ("flop", "latch") and pin != "D":
                continue
            if new_values[new.cells[name][1][pin]] != patched_values.get(patched.cells[target][1].get(pin)):
                mismatches += 1
                print(f"eco_patch: check: {target}/{pin} differs", file=sys.stderr)
    for port, direction in new.ports.items():
        if direction == "input" or any(fnmatch.fnmatchcase(port, pattern) for pattern in kept):
            continue
        if new_values.get(new.find(port)) != patched_values.get(patched.find(port)):
            mismatches += 1
            print(f"eco_patch: check: port {port} differs", file=sys.stderr)
    if mismatches:
        raise EcoError(f"the patched base differs from the new netlist at {mismatches} endpoints")
    return mismatches


def run(arguments):
    masters = eco_cones.read_lef(arguments.lef)
    functions = read_liberty(arguments.liberty)
    new = eco_cones.Netlist(arguments.new, masters)
    base = eco_cones.Netlist(arguments.base, masters)
    for name in new.cells:
        new.kind(name)
    rewires, clocks, kept, changes, shared = read_patch(arguments.patch)

    base_plain = {plain_name(name) for name in base.registers()}
    new_registers = {name for name in new.registers() if plain_name(name) not in base_plain}

    prover = None
    if arguments.prove:
        if not arguments.prove_dir:
            raise EcoError("--prove needs --prove-dir")
        prover = (arguments.prove, arguments.liberty, os.path.abspath(arguments.prove_dir))
    patch = Patch(new, base, functions, arguments.width, arguments.seed, prover)
    base_by_plain = patch.lookup.base_by_plain

    def base_instance(name):
        matches = [name] if name in base.cells else base_by_plain.get(plain_name(name), [])
        if len(matches) != 1:
            raise EcoError(f"{name} names {len(matches)} instances of the database")
        return matches[0]

    # rewired loads
    cells = set()
    leaves = {}
    constants = set()
    roots = []
    rewired = []
    for instance, pin, expression in rewires:
        target = base_instance(instance)
        net = base.cells[target][1].get(pin)
        if net is None:
            raise EcoError(f"rewire {instance}/{pin}: no such pin")
        # A hold buffer between the register and the next scan input belongs
        # to the chain, which keeps the register's output. Logic that reaches
        # both a scan input and a functional pin cannot be split here.
        loads = []
        for kind, load_instance, load_pin in base.loads.get(net, []):
            if kind != "cell" or load_pin == "SI":
                continue
            reach = eco_cones.forward_reach(base, [base.cells[load_instance][1][p]
                                                   for p in patch.base_model.output_pins(load_instance)]) \
                if base.kind(load_instance) == "logic" else set()
            scan = [name for kind, name, pin_name in reach if pin_name == "SI"]
            if scan and len(scan) == len(reach):
                continue
            if scan:
                raise EcoError(f"rewire {instance}/{pin}: load {load_instance} leads to a scan input")
            loads.append((load_instance, load_pin))
        if not loads:
            raise EcoError(f"rewire {instance}/{pin}: no functional load")
        rewired.append((net, loads, expression))

    # Nets after the rewired loads would close a loop if the rewires' own
    # logic read them.
    downstream = forward_cells(base, [load for net, loads, expression in rewired for load in loads])
    downstream_nets = {net for name in downstream for pin, net in base.cells[name][1].items()
                       if masters[base.cells[name][0]]["pins"].get(pin) == "OUTPUT"}
    table = patch.index(downstream_nets)

    # Each rewire's gate reads nets of the given values: a net of the new
    # netlist (copied), a base net before the rewired loads, or an inverter
    # on a net of the inverse value.
    extra = 0

    def add_cell(master, connections, output_pin):
        nonlocal extra
        name = f"eco_patch_cell_{extra}"
        output = f"eco_patch_net_{extra}"
        extra += 1
        pins = dict(connections)
        pins[output_pin] = output
        new.cells[name] = (master, pins)
        new.driver[output] = ("cell", name, output_pin)
        cells.add(name)
        return output

    def operand(expression):
        value = evaluate(expression, patch.sources, patch.width)
        for wanted, inverted in ((value, False), (value ^ patch.mask, True)):
            found = [net for net, net_value in patch.new_values.items()
                     if net_value == wanted and net in new.driver]
            best = None
            for candidate in sorted(found):
                trial_cells = set()
                patch.copy([candidate], table, new_registers, trial_cells, {}, set())
                if best is None or len(trial_cells) < best[0]:
                    best = (len(trial_cells), candidate)
            if best is not None:
                patch.copy([best[1]], table, new_registers, cells, leaves, constants)
                net = best[1]
            elif table.get(wanted):
                net = f"eco_patch_base_{len(leaves)}"
                leaves[net] = patch.base_leaf(table[wanted][0])
                patch.new_values[net] = wanted
            else:
                continue
            if inverted:
                net = add_cell("INVx1_ASAP7_75t_R", {"A": net}, "Y")
            return net
        # A conjunction that no net carries is built from its terms, each of
        # which a net carries, with AND gates of up to four inputs.
        terms = [term.strip() for term in expression.split("&")]
        if len(terms) > 1 and all(re.fullmatch(r"~?[\w/\[\].$]+", term) for term in terms):
            nets = [operand(term) for term in terms]
            values = [evaluate(term, patch.sources, patch.width) for term in terms]
            while len(nets) > 1:
                group, nets = nets[:4], nets[4:]
                group_values, values = values[:4], values[4:]
                master = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}.get(len(group))
                if master is None:
                    nets.append(group[0])
                    values.append(group_values[0])
                    continue
                output = add_cell(master, dict(zip("ABCD", group)), "Y")
                result = patch.mask
                for item in group_values:
                    result &= item
                patch.new_values[output] = result
                nets.append(output)
                values.append(result)
            return nets[0]
        raise EcoError(f"no net carries {expression} or its inverse")

    rewire_values = []
    for net, loads, (master, operands) in rewired:
        if master not in functions or len(functions[master]) != 1:
            raise EcoError(f"rewire cell {master}: not a single-output cell of the libraries")
        output_pin, (names, function) = next(iter(functions[master].items()))
        connections = {}
        values = {}
        for pin, expression in operands.items():
            connections[pin] = operand(expression)
            values[pin] = evaluate(expression, patch.sources, patch.width)
        if set(names) != set(operands):
            raise EcoError(f"rewire cell {master} has inputs {names}, given {sorted(operands)}")
        source = add_cell(master, connections, output_pin)
        rewire_values.append(function(values, patch.mask))
        for load_instance, load_pin in loads:
            roots.append(("cell", load_instance, load_pin, source))

    # Base values with the rewires in place
    replacements = set()
    for (net, loads, gate), value in zip(rewired, rewire_values):
        replacement = f"eco_patch_rewire_{len(base.driver)}"
        replacements.add(replacement)
        for load_instance, load_pin in loads:
            base.cells[load_instance][1][load_pin] = replacement
        base.driver[replacement] = ("port", replacement, "")
        patch.sources[("port", replacement)] = value
    patch.base_model = Model(base, functions)
    patch.base_values = patch.base_model.run(patch.sources, patch.width)

    # Endpoints whose value still differs
    differing = []
    compared = 0
    for name in new.cells:
        kind = new.kind(name)
        if kind == "logic":
            continue
        pins = endpoint_pins(new, name)
        if name in new_registers:
            for pin in pins:
                roots.append(("cell", name, pin, new.cells[name][1][pin]))
            continue
        target = base_instance(name)
        for pin in pins:
            if kind in ("flop", "latch") and pin != "D":
                continue
            compared += 1
            new_net = new.cells[name][1][pin]
            base_net = base.cells[target][1].get(pin)
            if base_net is None or patch.new_values[new_net] != patch.base_values.get(base_net):
                differing.append(("cell", target, pin, new_net))
    for port, direction in new.ports.items():
        if direction == "input" or any(fnmatch.fnmatchcase(port, pattern) for pattern in kept):
            continue
        compared += 1
        new_net = new.find(port)
        base_net = base.find(port)
        if patch.new_values.get(new_net) != patch.base_values.get(base_net):
            differing.append(("port", port, "", new_net))
    # Beyond the rewires, only the declared endpoints may change.
    found = {(plain_name(instance), pin) if kind == "cell" else ("port", instance)
             for kind, instance, pin, net in differing}
    declared = set(changes)
    if found != declared:
        extra_changes = sorted(" ".join(item) for item in found - declared)
        missing = sorted(" ".join(item) for item in declared - found)
        raise EcoError(f"endpoints changed beyond the patch file: {', '.join(extra_changes[:10]) or 'none'} "
                       f"({len(extra_changes)}); declared but unchanged: {', '.join(missing) or 'none'}")

    # A new register that the patch file shares with a base register reads
    # that register's D net. The final check and the proof of the layout
    # against the RTL judge the claim that both take the same function.
    for name, model in shared:
        flops = [flop for flop in new_registers if plain_name(flop) == name]
        if len(flops) != 1:
            raise EcoError(f"share {name}: not a new register")
        target = base_instance(model)
        if base.kind(target) != "flop":
            raise EcoError(f"share {name} {model}: {target} is not a flip-flop of the database")
        new_net = new.cells[flops[0]][1].get("D")
        if new_net is None or "D" not in base.cells[target][1]:
            raise EcoError(f"share {name} {model}: no D pin")
        if patch.new_values[new_net] != patch.base_values.get(base.cells[target][1]["D"]):
            raise EcoError(f"share {name} {model}: the D inputs differ on the patterns")
        leaves[new_net] = ("cell", target, "D")

    register_roots = [root for root in roots if root[1] in new_registers]
    roots.extend(differing)
    # The stand-ins for the rewire gates are no nets of the database.
    table = patch.index(replacements)
    patch.copy([net for kind, instance, pin, net in differing + register_roots],
               table, new_registers, cells, leaves, constants)

    # Clock leaves of the new registers
    unknown = {name for name, model in clocks} - {plain_name(flop) for flop in new_registers}
    if unknown:
        raise EcoError(f"clock lines name registers that are not new: {', '.join(sorted(unknown))}")
    siblings = {}
    for flop in sorted(new_registers):
        chosen = [base_instance(model) for name, model in clocks if plain_name(flop) == name]
        siblings[flop] = chosen[0] if chosen else eco_cones.clock_sibling(new, patch.lookup, flop)

    # A copied cell with two outputs, one of which reads a base net, leaves
    # that output open.
    open_outputs = 0
    for instance in sorted(cells):
        master, pins = new.cells[instance]
        for pin, net in list(pins.items()):
            if masters[master]["pins"].get(pin) == "OUTPUT" and net in leaves:
                pins[pin] = f"eco_patch_open_{open_outputs}"
                new.driver[pins[pin]] = ("cell", instance, pin)
                open_outputs += 1

    mismatches = check(arguments, new, masters, functions, cells, leaves, roots, new_registers, kept)

    cones = type("PatchCones", (), {})()
    cones.cells = cells
    cones.leaves = leaves
    cones.constants = constants
    eco_cones.write_tcl(arguments.tcl, arguments.prefix, new, cones, roots, new_registers, siblings)

    counts = defaultdict(int)
    for instance in cells:
        counts[new.cells[instance][0]] += 1
    summary = [
        f"rewired nets      {len(rewired)}",
        f"rewired loads     {sum(len(loads) for net, loads, expression in rewired)}",
        f"new registers     {len(new_registers)}",
        f"endpoints compared {compared}",
        f"endpoints changed {len(differing)}",
        f"copied cells      {len(cells)}",
        f"base nets read    {sum(1 for leaf in leaves.values() if leaf[0] != 'new')}",
        f"shared D inputs   {len(shared)}",
        f"proven reuse      {sum(1 for net, leaf in leaves.items() if net in patch.proven and leaf[0] != 'new')}"
        f" ({sum(1 for decided in patch.decided.values() if decided)} pairs proven,"
        f" {sum(1 for decided in patch.decided.values() if not decided)} refuted, {patch.proof_runs} checker runs)",
        f"constants         {len(constants)}",
        f"check             {arguments.check_width} new patterns, {mismatches} endpoints differ",
    ]
    summary += [f"  changed {kind} {instance} {pin}".rstrip() for kind, instance, pin, net in differing]
    summary += [f"  clock leaf of {flop}: {siblings[flop]}" for flop in sorted(new_registers)]
    summary += [f"  {master:28s} {count}" for master, count in sorted(counts.items())]
    return summary


def main():
    parser = argparse.ArgumentParser(description="Patch a routed netlist where a changed design first differs.")
    parser.add_argument("--new", required=True, help="flat netlist of the changed design")
    parser.add_argument("--base", required=True, help="flat netlist written from the layout database")
    parser.add_argument("--patch", required=True, help="file of rewire and clock lines")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty, repeated")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="Tcl file of database edits to write")
    parser.add_argument("--summary", help="file for the counts")
    parser.add_argument("--width", type=int, default=4096, help="random patterns a run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-width", type=int, default=8192, help="fresh random patterns of the final check")
    parser.add_argument("--prove", help="command that proves the cone pairs in the folder that follows it equal "
                                        "(exit 0), or names the differing outputs in failing.txt (exit 1)")
    parser.add_argument("--prove-dir", help="folder for the proofs' inputs and logs")
    arguments = parser.parse_args()
    try:
        summary = run(arguments)
    except EcoError as error:
        sys.exit(f"eco_patch: {error}")
    text = "\n".join(summary) + "\n"
    sys.stdout.write(text)
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
