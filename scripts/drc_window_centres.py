#!/usr/bin/env python3
"""Count the distinct DRC windows that signoff's draws cover.

Each argument is the drc folder of one signoff run (its window*.gds clips). A window is placed by the
centre of the bounding box of its first layer with shapes among V1, V2, M1 and M2 (GDS 21, 25, 30 and 35),
snapped to 5 um, since the clip's own box is the die's. A window with none of those layers is counted as
unread. Run with $PYTHON_EXE, which has the klayout module:

  $PYTHON_EXE scripts/drc_window_centres.py build/signoff/csi_capture/drc build/signoff/drc_seed1/drc
"""
import glob
import sys

import klayout.db as db

LAYERS = ((25, 0), (35, 0), (21, 0), (30, 0))


def centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer in LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        return ((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu)
    return None


def main():
    if len(sys.argv) < 2:
        sys.exit('FAIL drc_window_centres: give one or more drc folders')
    union = set()
    for folder in sys.argv[1:]:
        clips = sorted(glob.glob(folder + '/window*.gds'))
        if not clips:
            sys.exit(f'FAIL drc_window_centres: no window*.gds in {folder}')
        keys, unread = set(), 0
        for clip in clips:
            point = centre(clip)
            if point is None:
                unread += 1
                continue
            keys.add((round(point[0] / 5), round(point[1] / 5)))
        print(f'{folder}: {len(clips)} windows, {len(keys)} distinct, {unread} unread')
        union |= keys
    print(f'distinct over all draws: {len(union)}')


if __name__ == '__main__':
    main()
