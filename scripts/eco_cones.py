#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cones.py   Register fan-in cones copied into a routed database
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict


class EcoError(Exception):
    pass


# ------------------------------------------------------------------ cell kinds
FLOP_PATTERN   = re.compile(r"^(DFF|SDF)")
LATCH_PATTERN  = re.compile(r"^(DHL|DLL)x")
GATE_PATTERN   = re.compile(r"^ICGx")
SCAN_TWIN      = re.compile(r"^DFF([HL])QNx\d+_ASAP7_75t_\w+$")
SCAN_FLOP      = "SDF{edge}x1_ASAP7_75t_L"
CLOCK_PINS     = {"CLK", "clk"}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "pins": {}, "clock_pins": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None:
                    if words[1] in ("POWER", "GROUND"):
                        del master["pins"][pin]
                    elif words[1] == "CLOCK":
                        master["clock_pins"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is master:
                        master = None
    return masters


def cell_kind(masters, master_name):
    master = masters.get(master_name)
    if master is None:
        raise EcoError(f"unknown cell kind {master_name}: no LEF macro of that name")
    if master["class"] == "BLOCK":
        return "macro"
    if FLOP_PATTERN.match(master_name):
        return "flop"
    if LATCH_PATTERN.match(master_name):
        return "latch"
    if GATE_PATTERN.match(master_name):
        return "gate"
    if master["class"] != "CORE":
        raise EcoError(f"unknown cell kind {master_name}: LEF class {master['class']}")
    return "logic"


# ------------------------------------------------------------------ netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_reference(tokens, position):
    """One net or constant at tokens[position]; returns (name, next position)."""
    token = tokens[position]
    if token.startswith("\\"):
        return token[1:], position + 1
    if re.match(r"\d+'[bB][01]$", token):
        return "1'b" + token[-1], position + 1
    if re.match(r"\d+'", token):
        raise EcoError(f"constant {token} is not a single bit")
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return f"{token}[{tokens[position + 2]}]", position + 4
    return token, position + 1


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.cells = {}                    # instance: (master, {pin: net})
        self.ports = {}                    # bit name: direction
        self.aliases = {}
        self.driver = {}                   # net: ("cell", instance, pin) or ("port", name, "")
        self.loads = defaultdict(list)     # net: [("cell", instance, pin) or ("port", name, "")]
        with open(path) as handle:
            tokens = TOKEN.findall(strip_comments(handle.read()))
        self.parse(tokens)
        self.connect()

    # Union of nets joined by assign statements
    def find(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def parse(self, tokens):
        statement = []
        modules = 0
        for token in tokens:
            if token == "endmodule":
                statement = []
                continue
            if token != ";":
                statement.append(token)
                continue
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise EcoError(f"{self.path}: more than one module, the netlist is not flat")
            elif keyword in ("input", "output", "inout"):
                self.parse_ports(statement)
            elif keyword == "assign":
                self.parse_assign(statement)
            elif keyword not in ("wire", "supply0", "supply1"):
                self.parse_instance(statement)
            statement = []

    def parse_ports(self, statement):
        direction = statement[0]
        position = 1
        bits = None
        if statement[position] == "[":
            msb, lsb = int(statement[position + 1]), int(statement[position + 3])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            position += 5
        for token in statement[position:]:
            if token == ",":
                continue
            name = token.lstrip("\\")
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction

    def parse_assign(self, statement):
        left, position = net_reference(statement, 1)
        if statement[position] != "=":
            raise EcoError(f"{self.path}: cannot read assign {' '.join(statement)}")
        right, _ = net_reference(statement, position + 1)
        left_root, right_root = self.find(left), self.find(right)
        if left_root != right_root:
            self.aliases[left_root] = right_root

    def parse_instance(self, statement):
        master = statement[0]
        name = statement[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(statement):
            token = statement[position]
            if token in (",", ")"):
                position += 1
                continue
            if token != ".":
                raise EcoError(f"{self.path}: cannot read instance {name} near '{token}'")
            pin = statement[position + 1]
            position += 3
            if statement[position] == ")":
                continue
            if statement[position] != "{":
                net, position = net_reference(statement, position)
                pins[pin] = net
                continue

            # A bus pin takes a concatenation, most significant bit first.
            bits = []
            position += 1
            while statement[position] != "}":
                if statement[position] == ",":
                    position += 1
                    continue
                net, position = net_reference(statement, position)
                bits.append(net)
            position += 1
            for index, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = net
        self.cells[name] = (master, pins)

    def connect(self):
        for port, direction in self.ports.items():
            entry = ("port", port, "")
            if direction == "input":
                self.driver[self.find(port)] = entry
            else:
                self.loads[self.find(port)].append(entry)
        for name, (master, pins) in self.cells.items():
            lef_pins = self.masters.get(master, {}).get("pins", {})
            for pin, net in list(pins.items()):
                net = self.find(net)
                pins[pin] = net
                if lef_pins.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers: {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))

    def kind(self, name):
        return cell_kind(self.masters, self.cells[name][0])

    def registers(self):
        return [name for name in self.cells if self.kind(name) in ("flop", "latch")]


def plain_name(name):
    """Register name without the synthesis suffix that tells its kind."""
    return name.split("$", 1)[0]


# ------------------------------------------------------------------ cones
class Cones:
    def __init__(self, new, base):
        self.new = new
        self.base = base
        self.base_by_plain = defaultdict(list)
        for name in base.cells:
            self.base_by_plain[plain_name(name)].append(name)
        self.cells = set()
        self.leaves = {}                   # net of the new netlist: ("cell", base instance, pin) or ("port", name, "")
        self.constants = set()

    def base_instance(self, name):
        if name in self.base.cells:
            return name
        matches = self.base_by_plain.get(plain_name(name), [])
        if len(matches) == 1:
            return matches[0]
        if matches:
            raise EcoError(f"instance {name} matches several database instances: {', '.join(matches)}")
        return None

    def is_leaf_kind(self, instance):
        return self.new.kind(instance) in ("flop", "latch", "gate", "macro")

    def collect(self, net, new_registers):
        """Walks back from net through logic, adding cells and leaves."""
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                self.constants.add(net)
                continue
            source = self.new.driver.get(net)
            if source is None:
                raise EcoError(f"net {net} of the new netlist has no driver")
            kind, instance, pin = source
            if kind == "port":
                if instance not in self.base.ports:
                    raise EcoError(f"port {instance} is not in the database")
                self.leaves[net] = source
                continue
            if self.is_leaf_kind(instance):
                if instance in new_registers:
                    self.leaves[net] = ("new", instance, pin)
                    continue
                target = self.base_instance(instance)
                if target is None:
                    raise EcoError(f"leaf {instance}/{pin} is not in the database")
                base_master = self.base.cells[target][0]
                if pin not in self.base.masters[base_master]["pins"]:
                    raise EcoError(f"leaf {instance}/{pin}: {base_master} has no pin {pin}")
                self.leaves[net] = ("cell", target, pin)
                continue
            master, pins = self.new.cells[instance]
            lef_pins = self.new.masters[master]["pins"]
            self.cells.add(instance)
            for input_pin, input_net in pins.items():
                if lef_pins.get(input_pin) != "OUTPUT":
                    pending.append(input_net)


def endpoints(netlist, instance):
    """Input pins of a register, clock gate or macro other than its clock."""
    master, pins = netlist.cells[instance]
    lef = netlist.masters[master]
    return [pin for pin in pins
            if lef["pins"].get(pin) == "INPUT" and pin not in CLOCK_PINS and pin not in lef["clock_pins"]]


def forward_reach(netlist, start_nets):
    """Endpoints reached from start_nets through logic alone."""
    reached = set()
    pending = list(start_nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for kind, instance, pin in netlist.loads.get(net, []):
            if kind == "port":
                reached.add(("port", instance, ""))
            elif netlist.kind(instance) == "logic":
                master, pins = netlist.cells[instance]
                for output_pin, output_net in pins.items():
                    if netlist.masters[master]["pins"].get(output_pin) == "OUTPUT":
                        pending.append(output_net)
            elif pin in endpoints(netlist, instance):
                reached.add(("cell", instance, pin))
    return reached


# ------------------------------------------------------------------ Tcl output
def db_name(name):
    """A register name as the database holds it: brackets escaped, as the
    flow's netlist reader leaves them in the names of the base's registers."""
    if re.search(r"[{}\\\s]", name):
        raise EcoError(f"name {name!r} cannot be written as a Tcl word")
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise EcoError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def clock_sibling(new, base_cones, flop):
    """An existing register of the new netlist on the same clock net as flop."""
    clock = new.cells[flop][1].get("CLK")
    if clock is None:
        raise EcoError(f"new register {flop} has no clock pin")
    candidates = []
    for kind, instance, pin in new.loads.get(clock, []):
        if kind == "cell" and instance != flop and new.kind(instance) == "flop" and pin == "CLK":
            target = base_cones.base_instance(instance)
            if target is not None:
                shared = len(os.path.commonprefix([instance, flop]))
                candidates.append((-shared, target))
    if not candidates:
        raise EcoError(f"new register {flop}: no register of the database shares its clock net {clock}")
    return min(candidates)[1]


def write_tcl(path, prefix, new, cones, roots, new_registers, siblings):
    lines = []
    emit = lines.append

    net_ids = {}

    def net_id(net):
        if net not in net_ids:
            net_ids[net] = len(net_ids)
        return net_ids[net]

    emit(f"# {prefix} edits, written by eco_cones.py")
    emit("")
    emit(f"set ::eco_prefix {prefix}")
    emit("set ::eco_cells_added   {}")
    emit("set ::eco_nets_added    {}")
    emit("set ::eco_nets_released {}")
    emit("set ::eco_nets_touched  {}")
    emit("set ::eco_root_pins     {}")
    emit("set ::eco_root_ports    {}")
    emit("")
    emit("# ------------------------------------------------------------------ lookups")
    emit(r"""proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name in the libraries"
    }
    return $master
}

proc eco_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name is not in the database"
    }
    return $inst
}

proc eco_iterm {inst pin} {
    set iterm [[eco_instance $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst has no pin $pin"
    }
    return $iterm
}

proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already; the edits were made before"
    }
    set net [odb::dbNet_create $block $name]
    lappend ::eco_nets_added $net
    return $net
}

proc eco_leaf {inst pin} {
    set iterm [eco_iterm $inst $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [eco_new_net "${::eco_prefix}_leaf_[llength $::eco_nets_added]"]
        $iterm connect $net
    }
    lappend ::eco_nets_touched $net
    return $net
}

proc eco_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: port $name is not in the database"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "eco: port $name has no net"
    }
    lappend ::eco_nets_touched $net
    return $net
}

proc eco_cell {name master connections} {
    upvar #0 eco_net net
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already; the edits were made before"
    }
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    foreach {pin id} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect $net($id)
    }
    lappend ::eco_cells_added $inst
    return $inst
}

proc eco_root {inst pin id} {
    upvar #0 eco_net net
    set iterm [eco_iterm $inst $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net($id)
    if {$old ne "NULL"} {
        lappend ::eco_nets_released $old
    }
    lappend ::eco_root_pins $inst/$pin
}

proc eco_root_port {name id} {
    upvar #0 eco_net net
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: port $name is not in the database"
    }
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net($id)
    if {$old ne "NULL"} {
        lappend ::eco_nets_released $old
    }
    lappend ::eco_root_ports $name
}

# A new register is a scan flop on the clock and scan enable of an existing
# register of the same clock, and follows it in its scan chain. The chain
# runs from that register's output, through any hold buffers, to the scan
# input of the next element, which now takes the new register's output.
proc eco_scan_next {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || [string match scan_* [$inst getName]]} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $buffer eq ""} {
                set buffer $inst
            }
        }
        if {$buffer eq ""} {
            break
        }
        set net [[$buffer findITerm Y] getNet]
    }
    return ""
}

proc eco_flop {name master sibling} {
    upvar #0 eco_net net
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: register $name exists already; the edits were made before"
    }
    set model [eco_instance $sibling]
    set flop [odb::dbInst_create $block [eco_master $master] $name]
    [$flop findITerm CLK] connect [[$model findITerm CLK] getNet]
    [$flop findITerm SE]  connect [[$model findITerm SE] getNet]
    set output [eco_new_net "${::eco_prefix}_q_[llength $::eco_nets_added]"]
    [$flop findITerm QN] connect $output

    set next [eco_scan_next [[$model findITerm QN] getNet]]
    if {$next eq ""} {
        error "eco: no scan chain element follows $sibling"
    }
    [$flop findITerm SI] connect [$next getNet]
    lappend ::eco_nets_touched [$next getNet]
    $next disconnect
    $next connect $output
    lappend ::eco_cells_added $flop
    return $flop
}""")
    emit("")

    # New registers first, so that cones can read their outputs.
    if new_registers:
        emit("# ------------------------------------------------------------------ new registers")
        for flop in sorted(new_registers):
            master = new.cells[flop][0]
            twin = SCAN_TWIN.match(master)
            if not twin:
                raise EcoError(f"new register {flop}: {master} has no scan twin")
            emit(f"eco_flop {db_name(flop)} {SCAN_FLOP.format(edge=twin.group(1))} {tcl_word(siblings[flop])}")
        emit("")

    # Every net of the cones gets an id: the copy's own nets are new, and a
    # leaf net is looked up in the database by its driver.
    emit("# ------------------------------------------------------------------ leaves")
    for net in sorted(cones.leaves):
        kind, instance, pin = cones.leaves[net]
        if kind == "port":
            emit(f"set eco_net({net_id(net)}) [eco_port {tcl_word(instance)}]")
        else:
            emit(f"set eco_net({net_id(net)}) [eco_leaf {tcl_word(instance)} {pin}]")
    emit("")

    emit("# ------------------------------------------------------------------ nets")
    internal = set()
    for instance in cones.cells:
        master, pins = new.cells[instance]
        for pin, net in pins.items():
            if new.masters[master]["pins"].get(pin) == "OUTPUT":
                internal.add(net)
    for net in sorted(internal):
        emit(f"set eco_net({net_id(net)}) [eco_new_net {prefix}_net_{net_id(net)}]")
    emit("")

    ties = {"1'b0": ("TIELOx1_ASAP7_75t_L", "L"), "1'b1": ("TIEHIx1_ASAP7_75t_L", "H")}
    if cones.constants:
        emit("# ------------------------------------------------------------------ constants")
        for constant in sorted(cones.constants):
            master, pin = ties[constant]
            identifier = net_id(constant)
            emit(f"set eco_net({identifier}) [eco_new_net {prefix}_net_{identifier}]")
            emit(f"eco_cell {prefix}_tie_{constant[-1]} {master} {{{pin} {identifier}}}")
        emit("")

    emit("# ------------------------------------------------------------------ cells")
    for number, instance in enumerate(sorted(cones.cells)):
        master, pins = new.cells[instance]
        connections = " ".join(f"{pin} {net_id(net)}" for pin, net in sorted(pins.items()))
        emit(f"eco_cell {prefix}_{number} {master} {{{connections}}}")
    emit("")

    emit("# ------------------------------------------------------------------ roots")
    for kind, instance, pin, net in roots:
        if kind == "port":
            emit(f"eco_root_port {tcl_word(instance)} {net_id(net)}")
        else:
            emit(f"eco_root {tcl_word(instance)} {pin} {net_id(net)}")
    emit("")
    emit(f"puts \"eco: {prefix}, [llength $::eco_cells_added] cells and "
         f"[llength $::eco_nets_added] nets added, {len(roots)} pins reconnected\"")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------ main
def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    if not patterns:
        raise EcoError(f"{path}: no root patterns")
    return patterns


def run(arguments):
    masters = read_lef(arguments.lef)
    new = Netlist(arguments.new, masters)
    base = Netlist(arguments.base, masters)
    cones = Cones(new, base)

    # Every cell kind must be known before any cone is walked.
    for name in new.cells:
        new.kind(name)

    # register pairs
    # The lockup latches of the scan chains exist in the layout alone.
    base_plain = {plain_name(name) for name in base.registers()}
    new_registers = {name for name in new.registers() if plain_name(name) not in base_plain}
    missing = base_plain - {plain_name(name) for name in new.registers()}
    missing = {name for name in missing if not name.startswith("scan_")}
    if missing:
        raise EcoError(f"{len(missing)} registers of the database are not in the new netlist, "
                       f"such as {sorted(missing)[0]}")
    for name in new.cells:
        if new.kind(name) in ("gate", "macro") and cones.base_instance(name) is None:
            raise EcoError(f"new {new.kind(name)} {name} ({new.cells[name][0]}) cannot be added by this script")

    # roots
    selected = set()
    for pattern in read_patterns(arguments.roots):
        matched = [name for name in new.registers() if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise EcoError(f"root pattern {pattern} matches no register of the new netlist")
        selected.update(("cell", name, "D") for name in matched)
    for name in new_registers:
        selected.update(("cell", name, pin) for pin in endpoints(new, name))
    new_outputs = [net for name in new_registers for pin, net in new.cells[name][1].items()
                   if masters[new.cells[name][0]]["pins"].get(pin) == "OUTPUT"]
    readers = forward_reach(new, new_outputs)
    selected.update(readers)

    siblings = {name: clock_sibling(new, cones, name) for name in new_registers}

    roots = []
    for kind, instance, pin in sorted(selected):
        if kind == "port":
            net = new.find(instance)
            target = instance
        else:
            net = new.cells[instance][1].get(pin)
            if net is None:
                raise EcoError(f"root {instance}/{pin} is unconnected in the new netlist")
            target = instance if instance in new_registers else cones.base_instance(instance)
            if target is None:
                raise EcoError(f"root {instance} is not in the database")
        cones.collect(net, new_registers)
        roots.append((kind, target, pin, net))

    write_tcl(arguments.tcl, arguments.prefix, new, cones, roots, new_registers, siblings)

    counts = defaultdict(int)
    for instance in cones.cells:
        counts[new.cells[instance][0]] += 1
    summary = [
        f"roots            {len(roots)}",
        f"new registers    {len(new_registers)}",
        f"readers of new   {len(readers)}",
        f"cone cells       {len(cones.cells)}",
        f"leaf nets        {len(cones.leaves)}",
        f"constants        {len(cones.constants)}",
    ]
    summary += [f"  {master:28s} {count}" for master, count in sorted(counts.items())]
    return summary


def main():
    parser = argparse.ArgumentParser(description="Copy register fan-in cones of a new netlist into a layout.")
    parser.add_argument("--new", required=True, help="flat netlist of the changed design")
    parser.add_argument("--base", required=True, help="flat netlist written from the layout database")
    parser.add_argument("--roots", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="Tcl file of database edits to write")
    parser.add_argument("--summary", help="file for the counts")
    arguments = parser.parse_args()
    try:
        summary = run(arguments)
    except EcoError as error:
        sys.exit(f"eco_cones: {error}")
    text = "\n".join(summary) + "\n"
    sys.stdout.write(text)
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
