#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_metal.py   Scratch routing and splice of a metal-only ECO
# ------------------------------------------------------------------------------
"""Metal-only ECO in DEF.

scratch: from the base DEF and the DEF with the spare cells rewired, write a
DEF in which only the nets whose pins changed are left to route. Every other
net keeps its wires as special wires, so the router can neither move them nor
route over them. A changed net loses its old wires, which must lie within the
ECO's metal layers, and is routed anew.

splice: put the scratch route's wires of the changed nets into the rewired
DEF, and check that nothing else differs from the base.

A revision whose other wires cover the spare group may release the held nets
whose wires cross the group's outline (with a margin) and lie wholly within
the ECO's layers: they lose their wires too and are routed with the changed
nets, in the same layers, so that no cell and no layer above them changes.
"""

import argparse
import fnmatch
import re
import sys

ROUTING_STATUS = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')


# ------------------------------------------------------------------ reading
def read_sections(path):
    """Split a DEF into text before NETS, the NETS entries and the rest."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    nets = {}
    order = []
    entry = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith('- '):
            entry = [line]
        else:
            entry.append(line)
        if line.rstrip().endswith(';'):
            text = ''.join(entry)
            name = text.split()[1]
            if name in nets:
                sys.exit(f'eco_metal: net {name} twice in {path}')
            nets[name] = text
            order.append(name)
            entry = []
    if entry:
        sys.exit(f'eco_metal: unterminated net entry in {path}')
    return lines[:start], nets, order, lines[end + 1:]


def split_entry(text):
    """Header (name, pins and attributes) and wiring text of a net entry."""
    body = text.strip()
    assert body.endswith(';')
    body = body[:-1]
    match = re.search(r'\+ (%s) ' % '|'.join(ROUTING_STATUS), body)
    if not match:
        return body.strip(), ''
    return body[:match.start()].strip(), body[match.start():].strip()


def connections(header):
    return sorted(re.findall(r'\( (\S+) (\S+) \)', header))


def attributes(header):
    """Everything of the header after its connections (USE, NONDEFAULTRULE)."""
    index = header.rfind(')')
    return header[index + 1:].strip() if index >= 0 else ' '.join(header.split()[2:])


def read_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split('#')[0].split()
            if len(words) >= 2 and words[0] == 'LAYER':
                layer, routing = words[1], False
            elif words[:2] == ['TYPE', 'ROUTING']:
                routing = True
            elif layer and routing and layer not in widths and len(words) == 3 \
                    and words[0] == 'WIDTH' and words[2] == ';':
                widths[layer] = round(float(words[1]) * 1000)
            elif len(words) == 2 and words[0] == 'END' and words[1] == layer:
                layer = None
    return widths


def read_rules(head_lines):
    """Layer widths of each non-default rule."""
    rules = {}
    name = None
    for line in head_lines:
        words = line.split()
        if len(words) == 2 and words[0] == '-':
            name = words[1]
            rules[name] = {}
        elif name and words[:2] == ['+', 'LAYER'] and 'WIDTH' in words:
            rules[name][words[2]] = int(words[words.index('WIDTH') + 1])
        elif line.startswith('END NONDEFAULTRULES'):
            name = None
    return rules


# ------------------------------------------------------------------ wiring as shapes
def wiring_items(wiring, default_width, rule_widths):
    """Yield ('rect', layer, box) and ('via', layer, name, x, y) items."""
    tokens = wiring.replace('(', ' ( ').replace(')', ' ) ').split()
    index = 0
    layer = None
    width = None
    last = None

    def point():
        nonlocal index
        assert tokens[index] == '('
        x, y = tokens[index + 1], tokens[index + 2]
        if tokens[index + 3] != ')':
            raise ValueError('point with an extension: ' + ' '.join(tokens[index:index + 5]))
        index += 4
        return x, y

    while index < len(tokens):
        token = tokens[index]
        if token in ('+', 'NEW') or token in ROUTING_STATUS:
            index += 1
            if token in ('+', 'NEW') and tokens[index] in ROUTING_STATUS:
                index += 1
            layer = tokens[index]
            index += 1
            width = rule_widths.get(layer, default_width[layer])
            last = None
            continue
        if token == 'TAPER':
            width = default_width[layer]
            index += 1
            continue
        if token in ('TAPERRULE', 'STYLE', 'MASK', 'SHAPE'):
            raise ValueError('unsupported wiring keyword ' + token)
        if token == '(':
            x, y = point()
            x = int(last[0] if x == '*' else x)
            y = int(last[1] if y == '*' else y)
            if last is not None and (x, y) != last:
                half = width // 2
                x1, x2 = sorted((x, last[0]))
                y1, y2 = sorted((y, last[1]))
                yield ('rect', layer, (x1 - half, y1 - half, x2 + half, y2 + half))
            last = (x, y)
            continue
        if token == 'RECT':
            index += 1
            assert tokens[index] == '('
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1:index + 5])
            assert tokens[index + 5] == ')'
            index += 6
            yield ('rect', layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            continue
        if token == 'VIRTUAL':
            raise ValueError('unsupported VIRTUAL point')
        # anything else is a via name at the last point
        yield ('via', layer, token, last[0], last[1])
        index += 1
    return


def special_wiring(name, header, wiring, widths, rules):
    """A SPECIALNETS entry that holds the net's wires as fixed special wires."""
    rule = re.search(r'NONDEFAULTRULE (\S+)', header)
    rule_widths = rules[rule.group(1)] if rule else {}
    parts = []
    for item in wiring_items(wiring, widths, rule_widths):
        if item[0] == 'rect':
            _, layer, (x1, y1, x2, y2) = item
            parts.append(f'+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )')
        else:
            _, layer, via, x, y = item
            parts.append(f'+ FIXED {layer} 0 ( {x} {y} ) {via}')
    pins = ' '.join(f'( {inst} {pin} )' for inst, pin in connections(header))
    use = re.search(r'\+ USE (\S+)', header)
    use_text = f' + USE {use.group(1)}' if use else ''
    body = '\n      '.join(parts)
    return f'    - {name} {pins}{use_text}\n      {body} ;\n' if parts else f'    - {name} {pins}{use_text} ;\n'


# ------------------------------------------------------------------ group outline
def read_sizes(lef_paths):
    """Cell sizes in microns from the cell LEFs."""
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(';')))
    return sizes


def group_box(head_lines, pattern, sizes, units):
    """Outline of the cells whose names match the pattern, in DEF units."""
    boxes = []
    for line in section(head_lines, 'COMPONENTS'):
        match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
        if not match or not fnmatch.fnmatchcase(match.group(1), pattern):
            continue
        if match.group(2) not in sizes:
            sys.exit(f'eco_metal: no size for cell {match.group(2)} of {match.group(1)}')
        width, height = sizes[match.group(2)]
        if match.group(5) in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        boxes.append((x, y, x + round(width * units), y + round(height * units)))
    if not boxes:
        sys.exit(f'eco_metal: no cell matches {pattern}')
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def def_units(head_lines):
    for line in head_lines:
        words = line.split()
        if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            return int(words[3])
    sys.exit('eco_metal: no UNITS DISTANCE MICRONS line')


def crosses(wiring, widths, rule_widths, box):
    """Routing layers of the wiring, and whether a shape meets the box."""
    layers = set()
    meets = False
    for item in wiring_items(wiring, widths, rule_widths):
        layers.add(item[1])
        if item[0] == 'rect':
            x1, y1, x2, y2 = item[2]
        else:
            x1 = x2 = item[3]
            y1 = y2 = item[4]
        if x1 <= box[2] and x2 >= box[0] and y1 <= box[3] and y2 >= box[1]:
            meets = True
    return layers, meets


# ------------------------------------------------------------------ classes of change
def classify(base, edited):
    """Nets that gained pins only, nets that lost a pin, and new nets."""
    gained, rerouted, new = {}, [], []
    for name, text in edited.items():
        pins = set(connections(split_entry(text)[0]))
        if name not in base:
            new.append(name)
            continue
        old = set(connections(split_entry(base[name])[0]))
        if old - pins:
            rerouted.append(name)
        elif pins - old:
            gained[name] = sorted(pins - old)
    removed = sorted(set(base) - set(edited))
    return gained, sorted(rerouted), sorted(new), removed


# ------------------------------------------------------------------ scratch
def write_scratch(args):
    widths = read_widths(args.tech_lef)
    head, base, _, _ = read_sections(args.base)
    edited_head, edited, order, tail = read_sections(args.edited)
    rules = read_rules(edited_head)
    gained, rerouted, new, removed = classify(base, edited)
    if removed:
        sys.exit('eco_metal: nets removed: ' + ' '.join(removed))

    # Every changed net is routed anew in the ECO's layers, so its old wires
    # must lie within them, or a layer above would change.
    allowed = set(args.layers.split(','))
    release_box = None
    if args.release_group:
        units = def_units(edited_head)
        box = group_box(edited_head, args.release_group, read_sizes(args.cell_lef or []), units)
        margin = round(args.release_margin * units)
        release_box = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    released = []
    special = []
    regular = []
    for name in order:
        header, wiring = split_entry(edited[name])
        changed = name in gained or name in rerouted or name in new
        if release_box and wiring and not changed:
            rule = re.search(r'NONDEFAULTRULE (\S+)', header)
            layers, meets = crosses(wiring, widths, rules[rule.group(1)] if rule else {}, release_box)
            if meets and layers <= allowed and 'USE CLOCK' not in header:
                released.append(name)
                changed = True
        if changed:
            old_layers = sorted(set(re.findall(r'\b(M\d+)\b', wiring)) - allowed)
            if old_layers:
                sys.exit(f'eco_metal: changed net {name} has wires on {" ".join(old_layers)}, outside the ECO layers')
            pins = ' '.join(f'( {inst} {pin} )' for inst, pin in connections(header))
            regular.append(f'    - {name} {pins} {attributes(header)} ;\n')
        else:
            special.append(special_wiring(name, header, wiring, widths, rules))

    # the base's special nets stay, the held nets follow them
    out = []
    in_special = False
    count = 0
    for line in edited_head:
        if line.startswith('SPECIALNETS '):
            count = int(line.split()[1])
            out.append(f'SPECIALNETS {count + len(special)} ;\n')
            in_special = True
            continue
        if in_special and line.startswith('END SPECIALNETS'):
            out.extend(special)
            in_special = False
        out.append(line)
    out.append(f'NETS {len(regular)} ;\n')
    out.extend(regular)
    out.append('END NETS\n')
    out.extend(tail)
    with open(args.out, 'w') as handle:
        handle.writelines(out)

    with open(args.changes, 'w') as handle:
        for name in sorted(gained):
            handle.write(f'gained {name} ' + ' '.join(f'{i}/{p}' for i, p in gained[name]) + '\n')
        for name in rerouted:
            handle.write(f'rerouted {name}\n')
        for name in new:
            handle.write(f'new {name}\n')
        for name in released:
            handle.write(f'released {name}\n')
    if release_box:
        print(f'eco_metal: group {args.release_group} with a margin of {args.release_margin} um: '
              f'({release_box[0]} {release_box[1]}) ({release_box[2]} {release_box[3]}); '
              f'{len(released)} held nets over it released')
    print(f'eco_metal: {len(gained)} nets gain pins, {len(rerouted)} are routed again, {len(new)} are new, '
          f'{len(released)} are released; {len(special)} nets held as special wires')


# ------------------------------------------------------------------ splice
def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + ' '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END ' + name))
    return lines[start:end]


def uncommented(lines):
    return [line for line in lines if not line.startswith('#')]


def wiring_of(entry):
    return split_entry(entry)[1]


def splice(args):
    base_head, base, _, base_tail = read_sections(args.base)
    edited_head, edited, order, tail = read_sections(args.edited)
    routed_head, routed, _, _ = read_sections(args.routed)
    if section(routed_head, 'COMPONENTS') != section(edited_head, 'COMPONENTS'):
        sys.exit('eco_metal: the scratch route changed the cells')
    gained, rerouted, new, _ = classify(base, edited)
    changed = set(gained) | set(rerouted) | set(new)
    with open(args.changes) as handle:
        listed = {line.split()[1]: line.split()[0] for line in handle if line.strip()}
    released = {name for name, kind in listed.items() if kind == 'released'}
    if set(listed) - released != changed:
        sys.exit('eco_metal: the list of changes does not match the rewired DEF')
    changed |= released
    missing = sorted(changed - set(routed))
    if missing:
        sys.exit('eco_metal: not in the scratch route: ' + ' '.join(missing))

    # only the nets' entries may differ from the base
    if uncommented(edited_head) != uncommented(base_head) or tail != base_tail:
        sys.exit('eco_metal: the rewired DEF differs from the base outside its nets')
    for name in order:
        if name not in changed and edited[name] != base[name]:
            sys.exit(f'eco_metal: net {name} changed but is not a changed net')

    out = list(edited_head)
    out.append(f'NETS {len(order)} ;\n')
    for name in order:
        if name not in changed:
            out.append(edited[name])
            continue
        header = split_entry(edited[name])[0]
        wiring = wiring_of(routed[name])
        if not wiring:
            sys.exit(f'eco_metal: net {name} has no wires after the scratch route')
        if set(connections(split_entry(routed[name])[0])) != set(connections(header)):
            sys.exit(f'eco_metal: net {name} has other pins in the scratch route')
        wiring = '\n      '.join(part.strip() for part in re.split(r'\s(?=NEW )', wiring))
        out.append(f'    {header}\n      {wiring} ;\n')
    out.append('END NETS\n')
    out.extend(tail)
    with open(args.out, 'w') as handle:
        handle.writelines(out)
    print(f'eco_metal: spliced {len(changed)} nets ({len(released)} of them released) into {args.out}')


# ------------------------------------------------------------------ verify
def verify(args):
    """The final DEF differs from the base only in the changed nets."""
    base_head, base, _, base_tail = read_sections(args.base)
    final_head, final, _, final_tail = read_sections(args.final)
    changed = set()
    with open(args.changes) as handle:
        for line in handle:
            changed.add(line.split()[1])
    faults = []
    for name in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'BLOCKAGES'):
        if section(base_head, name) != section(final_head, name):
            faults.append(f'section {name} differs')
    if uncommented(base_head) != uncommented(final_head):
        faults.append('the text before the nets differs')
    if base_tail != final_tail:
        faults.append('the text after the nets differs')
    for name in sorted(set(base) | set(final)):
        if name in changed:
            if name not in final:
                faults.append(f'changed net {name} is missing')
            continue
        if base.get(name) != final.get(name):
            faults.append(f'net {name} differs but is not a changed net')
    for fault in faults[:20]:
        print('eco_metal: ' + fault)
    if faults:
        sys.exit(f'eco_metal: {len(faults)} differences from the base beyond the changed nets')
    print(f'eco_metal: {args.final} differs from {args.base} in {len(changed)} changed nets only')


# ------------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='step', required=True)
    scratch = sub.add_parser('scratch')
    scratch.add_argument('--base', required=True)
    scratch.add_argument('--edited', required=True)
    scratch.add_argument('--tech-lef', required=True)
    scratch.add_argument('--out', required=True)
    scratch.add_argument('--changes', required=True)
    scratch.add_argument('--layers', required=True, help='metal layers of the ECO, comma-separated')
    scratch.add_argument('--release-group', help='release the held nets over the cells of this name pattern')
    scratch.add_argument('--release-margin', type=float, default=0.0, help='margin around the group, in um')
    scratch.add_argument('--cell-lef', action='append', help='cell LEF with the group cells\' sizes')
    joined = sub.add_parser('splice')
    joined.add_argument('--base', required=True)
    joined.add_argument('--edited', required=True)
    joined.add_argument('--routed', required=True)
    joined.add_argument('--out', required=True)
    joined.add_argument('--changes', required=True)
    check = sub.add_parser('verify')
    check.add_argument('--base', required=True)
    check.add_argument('--final', required=True)
    check.add_argument('--changes', required=True)
    args = parser.parse_args()
    {'scratch': write_scratch, 'splice': splice, 'verify': verify}[args.step](args)


if __name__ == '__main__':
    main()
