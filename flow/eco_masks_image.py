#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_masks_image.py   PNG of a metal-only ECO's changed shapes in a window
# ------------------------------------------------------------------------------
"""Usage: eco_masks_image.py START.gds CHANGED.gds X1,Y1,X2,Y2 OUT.png [PIXELS_PER_UM]

Draws, inside the window (in um), the cell outlines and the shapes of M1 to M4
and V1 to V3 of both streams: shapes that both have in grey, shapes that the
change added in orange (metal) and red (vias), and shapes that it removed in
blue. Cells are outlined from the BOUNDARY layer. The exit status is 1 if a
stream has none of the layers or the window holds no cell.
"""

import sys

import klayout.db as kdb
import klayout.lay as klay

METALS = [(19, 0), (20, 0), (30, 0), (40, 0)]   # M1 to M4
VIAS = [(21, 0), (25, 0), (35, 0)]               # V1 to V3
BOUNDARY = (100, 0)
PIXELS_PER_UM = 20


def region(layout, pair, box):
    index = layout.find_layer(*pair)
    if index is None:
        sys.exit(f'eco_masks_image: layer {pair[0]}/{pair[1]} is not in the stream')
    shapes = kdb.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
    shapes.merge()
    return shapes & kdb.Region(box)


def main():
    start_path, changed_path, window, out_path = sys.argv[1:5]
    pixels = float(sys.argv[5]) if len(sys.argv) > 5 else PIXELS_PER_UM
    start = kdb.Layout()
    start.read(start_path)
    changed = kdb.Layout()
    changed.read(changed_path)
    dbu = start.dbu
    x1, y1, x2, y2 = (float(value) for value in window.split(','))
    box = kdb.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    picture = kdb.Layout()
    picture.dbu = dbu
    top = picture.create_cell('eco')
    kept = picture.layer(1, 0)
    added_metal = picture.layer(2, 0)
    added_via = picture.layer(3, 0)
    removed = picture.layer(4, 0)
    cells = picture.layer(5, 0)

    counts = [0, 0]
    for pair in METALS + VIAS:
        before = region(start, pair, box)
        after = region(changed, pair, box)
        top.shapes(kept).insert(before & after)
        gained = after - before
        lost = before - after
        top.shapes(added_via if pair in VIAS else added_metal).insert(gained)
        top.shapes(removed).insert(lost)
        counts[0] += gained.count()
        counts[1] += lost.count()
    outlines = region(start, BOUNDARY, box)
    if outlines.is_empty():
        sys.exit('eco_masks_image: no cell in the window')
    top.shapes(cells).insert(outlines)

    view = klay.LayoutView()
    view.set_config('background-color', '#101018')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.show_layout(picture, False)
    # kept shapes dim, changed shapes bright and drawn with wider frames
    styles = [(5, '#3a3a48', 1, 1), (1, '#34343f', 0, 1), (4, '#3c8cf0', 0, 3),
              (2, '#ffa020', 0, 3), (3, '#ff3020', 0, 3)]
    for layer, color, pattern, frame in styles:
        node = klay.LayerProperties()
        node.source = f'{layer}/0@{index + 1}'
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = pattern
        node.width = frame
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(kdb.DBox(x1, y1, x2, y2))
    width = round((x2 - x1) * pixels)
    height = round((y2 - y1) * pixels)
    view.save_image(out_path, width, height)
    print(f'eco_masks_image: {out_path}, {width} x {height} pixels, {counts[0]} shapes added and '
          f'{counts[1]} removed in the window')


if __name__ == '__main__':
    main()
