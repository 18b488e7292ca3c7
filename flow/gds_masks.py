#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_masks.py   Shapes of each mask that differ between two streams
# ------------------------------------------------------------------------------
"""Usage: gds_masks.py START.gds CHANGED.gds LAYERS.lyp

Each layer of both streams is flattened from the top cell, and its polygons
are compared as a multiset: a shape counts as removed when the start has it
and the changed stream does not, and as added the other way round. Layers are
named from the layer properties file. The exit status is 1 if the top cells'
names differ or a layer cannot be read.
"""

import collections
import re
import sys

import klayout.db as kdb


def layer_names(lyp_path):
    names = {}
    text = open(lyp_path).read()
    for name, source in re.findall(r'<name>([^<]*)</name>\s*<source>(\d+/\d+)@\d+</source>', text):
        words = name.split()
        names[source] = ' '.join(words[3:]) if len(words) > 3 else name
    return names


def shapes(layout, top, index):
    counts = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            counts[str(shape.polygon.transformed(iterator.trans()))] += 1
        iterator.next()
    return counts


def main():
    start_path, changed_path, lyp_path = sys.argv[1:4]
    names = layer_names(lyp_path)
    start = kdb.Layout()
    start.read(start_path)
    changed = kdb.Layout()
    changed.read(changed_path)
    start_top = start.top_cell()
    changed_top = changed.top_cell()
    if start_top.name != changed_top.name:
        sys.exit(f'gds_masks: top cells {start_top.name} and {changed_top.name} differ')

    layers = {}
    for layout, side in ((start, 0), (changed, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    print(f'{"layer":<8} {"name":<18} {"start":>9} {"changed":>9} {"removed":>8} {"added":>8}')
    changed_layers = []
    for key in sorted(layers):
        start_index, changed_index = layers[key]
        before = shapes(start, start_top, start_index) if start_index is not None else collections.Counter()
        after = shapes(changed, changed_top, changed_index) if changed_index is not None else collections.Counter()
        removed = sum((before - after).values())
        added = sum((after - before).values())
        source = f'{key[0]}/{key[1]}'
        name = names.get(source, '')
        print(f'{source:<8} {name:<18} {sum(before.values()):>9} {sum(after.values()):>9} {removed:>8} {added:>8}')
        if removed or added:
            changed_layers.append(f'{name or source} ({removed} removed, {added} added)')
    print('changed masks: ' + (', '.join(changed_layers) if changed_layers else 'none'))


if __name__ == '__main__':
    main()
