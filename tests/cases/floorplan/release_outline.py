"""The floorplan database with release 1.0's outline, 254.016 x 237.6 um with a 127.008 x 118.8 um notch, and
its core 1.08 um inside, which check_floorplan.py must fail as a core other than the planned L. The starting
utilization rises by only about 0.9 point, so the band is tested by make check-bad-utilization.

    openroad -python -exit tests/cases/floorplan/release_outline.py GOOD_FLOORPLAN_ODB BAD_FLOORPLAN_ODB
"""

import sys

import odb

WIDTH, HEIGHT, NOTCH_WIDTH, NOTCH_HEIGHT, MARGIN = 254016, 237600, 127008, 118800, 1080

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def polygon(points):
    vector = odb.Points()
    for x, y in points:
        vector.append(odb.Point(x, y))
    return odb.Polygon(vector)


block.setDieArea(polygon([(NOTCH_WIDTH, 0), (WIDTH, 0), (WIDTH, HEIGHT), (0, HEIGHT), (0, NOTCH_HEIGHT),
                          (NOTCH_WIDTH, NOTCH_HEIGHT)]))
block.setCoreArea(polygon([(NOTCH_WIDTH + MARGIN, MARGIN), (WIDTH - MARGIN, MARGIN), (WIDTH - MARGIN, HEIGHT - MARGIN),
                           (MARGIN, HEIGHT - MARGIN), (MARGIN, NOTCH_HEIGHT + MARGIN),
                           (NOTCH_WIDTH + MARGIN, NOTCH_HEIGHT + MARGIN)]))
odb.write_db(db, sys.argv[2])
