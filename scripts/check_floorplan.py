#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py   Placed partition against its floorplan and scan plan
# ------------------------------------------------------------------------------
"""Usage: check_floorplan.py PLACED_DEF FLOW_SETTINGS DIE_SETTINGS"""

import glob
import os
import re
import sys

DIE_HEIGHT = 126.0
HALO = 2.16
UTILIZATION = (0.45, 0.55)
CHAIN_COUNT = 8
TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

PIN_SIDES = [
    ("pt_*", "north"), ("clk", "north"), ("ring_clk", "north"),
    ("ring_in_*", "north"), ("ring_out_*", "north"),
    ("rst_n", "north"), ("ring_rst_n", "north"),
    ("scan_*", "north"),
    ("im_*", "south"),
    ("preq_*", "east"), ("pose_*", "east"),
]


# ------------------------------------------------------------------ views
def read_lef_masters(paths):
    """Size, class and pin directions of every LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def read_def(path):
    """Die, components, pins, nets and blockages of a DEF file."""
    text = open(path).read().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def statements(body):
        return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]

    components = {}
    for item in statements(section("COMPONENTS")):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in statements(section("PINS")):
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {
            "layers": layers,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in item,
        }

    nets = {}
    for item in statements(section("NETS")):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)

    blockages = []
    for box in re.findall(r"PLACEMENT(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                          section("BLOCKAGES")):
        blockages.append([float(value) / units for value in box])

    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# ------------------------------------------------------------------ checks
class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        print(("PASS  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def pattern_match(name, pattern):
    base = re.sub(r"\[\d+\]$", "", name)
    return re.fullmatch(pattern.replace("*", ".*"), base) is not None


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    if abs(pin["y"] - y1) < 0.1:
        return "north"
    if abs(pin["y"] - y0) < 0.1:
        return "south"
    if abs(pin["x"] - x1) < 0.1:
        return "east"
    if abs(pin["x"] - x0) < 0.1:
        return "west"
    return "inside"


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covered(box, blockages):
    """True where the union of the blockages covers the box (sampled on a 0.5 um grid)."""
    steps_x = max(2, int((box[2] - box[0]) / 0.5))
    steps_y = max(2, int((box[3] - box[1]) / 0.5))
    for i in range(steps_x + 1):
        for j in range(steps_y + 1):
            x = box[0] + (box[2] - box[0]) * i / steps_x
            y = box[1] + (box[3] - box[1]) * j / steps_y
            if not any(b[0] - 1e-6 <= x <= b[2] + 1e-6 and b[1] - 1e-6 <= y <= b[3] + 1e-6
                       for b in blockages):
                return False
    return True


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    masters = read_lef_masters(sorted(glob.glob(flow_home + "/platforms/asap7/lef/*.lef")))
    design = read_def(sys.argv[1])
    settings = read_settings(sys.argv[2])
    report = Report()
    die = design["die"]
    components = design["components"]

    # utilization and outline
    core = [float(value) for value in read_settings(sys.argv[3])["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in components.values():
        master = masters.get(component["master"])
        if master is None:
            report.check(False, "component master %s has a LEF view" % component["master"])
            continue
        if master["class"].startswith("CORE WELLTAP") or master["class"].startswith("CORE SPACER"):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    report.check(abs(die[3] - die[1] - DIE_HEIGHT) < 1e-3,
                 "die height %.3f um is the floorplan's %.1f um" % (die[3] - die[1], DIE_HEIGHT))
    report.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 "placed utilization %.1f%% lies in %.0f%% to %.0f%%"
                 % (100 * utilization, 100 * UTILIZATION[0], 100 * UTILIZATION[1]))

    # macros: row of face-to-face pairs, FIFO at the north edge
    banks = sorted((c for c in components.values() if c["master"] == "fakeram_256x64"),
                   key=lambda c: c["x"])
    fifos = [c for c in components.values() if c["master"] == "fakeregfile_128x64"]
    report.check(len(banks) == 8 and len(fifos) == 1, "eight banks and one FIFO are placed")
    report.check(all(abs(c["y"] - core[1]) < 1e-3 for c in banks), "every bank stands on the core's south edge")
    orientations = [c["orient"] for c in banks]
    report.check(orientations == ["FN", "N"] * 4, "banks alternate MY and R0 from west to east: %s"
                 % " ".join(orientations))
    gaps = [banks[k + 1]["x"] - box_of(banks[k], masters)[2] for k in range(len(banks) - 1)]
    report.check(all(gap >= 2 * HALO for gap in gaps),
                 "banks keep at least two halos apart (%s um)" % ", ".join("%.2f" % gap for gap in gaps))
    for fifo in fifos:
        report.check(fifo["orient"] == "N" and core[3] - box_of(fifo, masters)[3] < 2 * HALO,
                     "FIFO stands R0 at the core's north edge")
    for component in banks + fifos:
        report.check(component["status"] in ("FIXED", "FIRM")
                     and abs(component["x"] * 1000 - round(component["x"] * 1000)) < 1e-6
                     and abs(component["y"] / 0.048 - round(component["y"] / 0.048)) < 1e-6,
                     "macro at (%.3f, %.3f) is fixed, on the grid and on an M4 track"
                     % (component["x"], component["y"]))

    # keep-outs: blockages over each macro and its halo, and no cell inside
    for component in banks + fifos:
        box = box_of(component, masters)
        halo_box = (box[0], box[1], box[2], min(box[3] + HALO, core[3]))
        report.check(covered(halo_box, design["blockages"]),
                     "keep-out covers the macro at (%.2f, %.2f) and its halo" % (box[0], box[1]))
    cells_in_halo = 0
    halo_boxes = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO)
                  for b in (box_of(c, masters) for c in banks + fifos)]
    for component in components.values():
        master = masters.get(component["master"])
        if not master or master["class"] != "CORE" or component["x"] is None:
            continue
        if any(overlaps(box_of(component, masters), halo) for halo in halo_boxes):
            cells_in_halo += 1
    report.check(cells_in_halo == 0, "%d standard cells inside a macro halo" % cells_in_halo)

    # pin sides
    for pattern, side in PIN_SIDES:
        names = [name for name, pin in design["pins"].items()
                 if not pin["special"] and pattern_match(name, pattern)]
        wrong = [name for name in names if edge_of(design["pins"][name], die) != side]
        report.check(names and not wrong, "%d pins %s on the %s edge%s"
                     % (len(names), pattern, side, (", not " + " ".join(wrong[:4])) if wrong else ""))
    image = [pin for name, pin in design["pins"].items() if pattern_match(name, "im_*")]
    middle = (die[0] + die[2]) / 2
    report.check(all(abs(pin["x"] - middle) < 0.15 * (die[2] - die[0]) for pin in image),
                 "image pins stand near the middle of the south edge")

    # routing layers
    report.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 "flow settings route signals up to %s" % settings.get("MAX_ROUTING_LAYER"))
    top = LAYERS.index(TOP_LAYER)
    high = sorted({layer for pin in design["pins"].values() for layer in pin["layers"]
                   if layer in LAYERS and LAYERS.index(layer) > top})
    report.check(not high, "no pin above %s%s" % (TOP_LAYER, (" (" + " ".join(high) + ")") if high else ""))
    supply = [layer for name in ("VDD", "VSS") for layer in design["pins"].get(name, {}).get("layers", [])]
    report.check(supply and set(supply) == {TOP_LAYER}, "supply pins are %s straps" % TOP_LAYER)

    # scan chains
    report.check(*check_chains(design, masters))

    if report.failures:
        print("check_floorplan: %d of the checks failed" % len(report.failures))
        sys.exit(1)
    print("check_floorplan: all checks passed")


def check_chains(design, masters):
    """Follows each chain from scan_in[i] through scan inputs to scan_out[i]."""
    components = design["components"]
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    readers = {}
    for net, terms in design["nets"].items():
        readers[net] = [(comp, pin) for comp, pin in terms if comp != "PIN"
                        and masters[components[comp]["master"]]["pins"].get(pin) == "INPUT"]
    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    def next_element(net, depth=0):
        """The scan input or lockup latch that the net reaches, through repair buffers."""
        for comp, pin in readers.get(net, []):
            master = components[comp]["master"]
            if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                return comp
        if depth < 6:
            for comp, pin in readers.get(net, []):
                if components[comp]["master"].startswith(("BUF", "HB")):
                    found = next_element(net_of.get((comp, "Y")), depth + 1)
                    if found:
                        return found
        return None

    def reaches_port(net, port, depth=0):
        if ("PIN", port) in design["nets"].get(net, []):
            return True
        return depth < 6 and any(
            reaches_port(net_of.get((comp, "Y")), port, depth + 1)
            for comp, pin in readers.get(net, []) if components[comp]["master"].startswith(("BUF", "HB")))

    seen = set()
    complete = 0
    for chain in range(CHAIN_COUNT):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        for _ in range(len(flops) + 64):
            comp = next_element(net)
            if comp is None or comp in seen:
                break
            seen.add(comp)
            output = "QN" if ("QN" in masters[components[comp]["master"]]["pins"]) else "Q"
            net = net_of.get((comp, output))
        if net is not None and reaches_port(net, "scan_out[%d]" % chain):
            complete += 1
    missing = len(flops - seen)
    return (complete == CHAIN_COUNT and missing == 0,
            "%d of %d scan chains run from scan_in to scan_out, %d scan flops off every chain"
            % (complete, CHAIN_COUNT, missing))


if __name__ == "__main__":
    main()
