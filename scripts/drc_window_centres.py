#!/usr/bin/env python3
"""Count the distinct DRC windows that signoff's draws cover.

Each argument is the drc folder of one signoff run (its window*.gds clips). signoff checks the die in
windows of about --window um (10 um, signoff help layout); the clips' shapes show the die cut into equal
windows, as many columns and rows as that size needs (26 x 24 = 624 on this die). A clip's own box is
the die's, so a window is placed by the centre of the bounding box of its first layer with shapes among
V2, V3, V1 and M3 (GDS 25, 35, 21 and 30, in that order), which lies inside the window, and named by the column and row
that hold that centre. A window with none of those layers is counted as unread. Run with $PYTHON_EXE,
which has the klayout module:

  $PYTHON_EXE scripts/drc_window_centres.py build/signoff/csi_capture/drc build/signoff/drc_seed1/drc
"""
import argparse
import glob
import math
import sys

import klayout.db as db

LAYERS = ((25, 0), (35, 0), (21, 0), (30, 0))


def centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    for layer in LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        return ((box.left + box.right) / 2 * layout.dbu - die.left, (box.bottom + box.top) / 2 * layout.dbu - die.bottom,
                die.width(), die.height())
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folders', nargs='+')
    parser.add_argument('--window', type=float, default=10.0, help='window side in um')
    args = parser.parse_args()
    union, windows = set(), 0
    for folder in args.folders:
        clips = sorted(glob.glob(folder + '/window*.gds'))
        if not clips:
            sys.exit(f'FAIL drc_window_centres: no window*.gds in {folder}')
        keys, unread = set(), 0
        for clip in clips:
            point = centre(clip)
            if point is None:
                unread += 1
                continue
            x, y, width, height = point
            columns = math.ceil(width / args.window - 1e-9)
            rows = math.ceil(height / args.window - 1e-9)
            windows = columns * rows
            keys.add((int(x // (width / columns)), int(y // (height / rows))))
        print(f'{folder}: {len(clips)} windows, {len(keys)} distinct, {unread} unread')
        union |= keys
    print(f'distinct over all draws: {len(union)} of {windows}')


if __name__ == '__main__':
    main()
